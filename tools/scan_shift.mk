# Scan shift simulation of the routed netlists (poppy)

POPPY ?= poppy
SCAN_SHIFT := build/scan_shift
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_THREADS := 4
SCAN_SHIFT_SCRIPT := scripts/scan_shift/scan_shift.py
SCAN_SHIFT_BENCH := scripts/scan_shift/scan_shift_tb.sv

# routed netlists and chain files
SCAN_SHIFT_SLICE_NETLIST ?= build/pnr/urr_slice/6_finish.v
SCAN_SHIFT_TOP_NETLIST ?= build/pnr/urr_top/6_finish.v
SCAN_SHIFT_SLICE_CHAINS ?= build/pnr/urr_slice/scan_chains.txt
SCAN_SHIFT_TOP_CHAINS ?= build/pnr/urr_top/scan_chains.txt
SCAN_SHIFT_TOP4_NETLIST ?= build/pnr/urr_top4/6_finish.v
SCAN_SHIFT_TOP4_CHAINS ?= build/pnr/urr_top4/scan_chains.txt

# Cell models
# The kit models the RVT cells only. The LVT and SLVT cells have the same
# function, so they are simulated with renamed copies of the RVT models.
SCAN_SHIFT_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_KIT_MODELS := $(addprefix $(SCAN_SHIFT_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_SHIFT_FLAVORS := $(SCAN_SHIFT)/cells/asap7_L.v $(SCAN_SHIFT)/cells/asap7_SL.v
SCAN_SHIFT_MACROS := $(sort $(wildcard macros/*.sv))

$(SCAN_SHIFT)/cells/asap7_%.v: $(SCAN_SHIFT_KIT_MODELS)
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@.new
	mv $@.new $@

# Simulation
# The netlist runs at zero delay (-nospecify) from unknown state. The
# simulator settles the whole clock tree before any flop output moves (two
# chained flops 40 buffers apart on the clock shifted cleanly), so no
# clock-to-output delay is annotated.
SCAN_SHIFT_SIM = $(POPPY) sim -f $(1)/files.f $(SCAN_SHIFT_BENCH) +incdir+$(1) --top scan_shift_tb \
  --seed $(SCAN_SHIFT_SEED) -nospecify --timescale 1ns/1ps --threads $(SCAN_SHIFT_THREADS) \
  --build-threads $(SCAN_SHIFT_THREADS)

# The module is the level's own name unless given.
# $(call scan_shift_run,LEVEL,NETLISTS,CHAIN FILES[,MODULE])
define scan_shift_run
	@start=$$(date +%s.%N); \
	python3 $(SCAN_SHIFT_SCRIPT) prepare --top $(or $(4),$(1)) --level $(1) $(addprefix --netlist ,$(2)) $(addprefix --chains ,$(3)) \
	  --models $(SCAN_SHIFT_KIT_MODELS) --sim-models $(SCAN_SHIFT_KIT_MODELS) $(SCAN_SHIFT_FLAVORS) \
	  --macros $(SCAN_SHIFT_MACROS) --out $(SCAN_SHIFT)/$(1) || exit 1; \
	echo "$(call SCAN_SHIFT_SIM,$(SCAN_SHIFT)/$(1))"; \
	$(call SCAN_SHIFT_SIM,$(SCAN_SHIFT)/$(1)) > $(SCAN_SHIFT)/$(1)/sim.log 2>&1; \
	status=$$?; \
	python3 $(SCAN_SHIFT_SCRIPT) summary --out $(SCAN_SHIFT)/$(1) --log $(SCAN_SHIFT)/$(1)/sim.log \
	  --status $$status --started $$start --seed $(SCAN_SHIFT_SEED)
endef

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-top4
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SHIFT_FLAVORS)
	rm -rf $(SCAN_SHIFT)/urr_slice
	mkdir -p $(SCAN_SHIFT)/urr_slice
	$(call scan_shift_run,urr_slice,$(SCAN_SHIFT_SLICE_NETLIST),urr_slice=$(SCAN_SHIFT_SLICE_CHAINS))

# SCAN_SHIFT_TOP_STAGE (4_cts, 5_route) takes the top's netlist from that
# stage's database instead. The database is read as it stands and never
# rebuilt from here.
SCAN_SHIFT_TOP_STAGE ?=
LAYPNR ?= laypnr
scan_shift_top_netlist = $(if $(SCAN_SHIFT_TOP_STAGE),$(SCAN_SHIFT)/urr_top/urr_top_$(SCAN_SHIFT_TOP_STAGE).v,$(SCAN_SHIFT_TOP_NETLIST))

scan-shift-top: $(SCAN_SHIFT_FLAVORS)
	rm -rf $(SCAN_SHIFT)/urr_top
	mkdir -p $(SCAN_SHIFT)/urr_top
	$(if $(SCAN_SHIFT_TOP_STAGE),test -f build/pnr/urr_top/$(SCAN_SHIFT_TOP_STAGE).odb && \
	  DB=build/pnr/urr_top/$(SCAN_SHIFT_TOP_STAGE).odb OUT=$(scan_shift_top_netlist) \
	  $(LAYPNR) -no_splash -exit tools/eqcheck/netlist_from_db.tcl > $(SCAN_SHIFT)/urr_top/netlist.log 2>&1)
	$(call scan_shift_run,urr_top,$(scan_shift_top_netlist) $(SCAN_SHIFT_SLICE_NETLIST),urr_top=$(SCAN_SHIFT_TOP_CHAINS) urr_slice=$(SCAN_SHIFT_SLICE_CHAINS))

# Four-slice derivative
scan-shift-top4: $(SCAN_SHIFT_FLAVORS)
	rm -rf $(SCAN_SHIFT)/urr_top4
	mkdir -p $(SCAN_SHIFT)/urr_top4
	$(call scan_shift_run,urr_top4,$(SCAN_SHIFT_TOP4_NETLIST) $(SCAN_SHIFT_SLICE_NETLIST),urr_top4=$(SCAN_SHIFT_TOP4_CHAINS) urr_slice=$(SCAN_SHIFT_SLICE_CHAINS))
