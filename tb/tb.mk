# Testbench targets: the top-level bench in both simulators, random start states, latency and reset check

TB_BUILD := build/tb
FLOW_HOME ?= /opt/orfs/flow
TB_PERIOD := 0.740
TB_RANDOM_SEEDS := 3 11

# The RTL and the runs come from design.json, so the bench runs what sign-off runs.
# The clock gate cell takes its function from the kit's own model.
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
         $(wildcard macros/*.sv) $(TB_CELLS)
TB_BENCH := tb/urr_model.sv tb/urr_tb.sv
TB_RUNS := $(shell python3 -c "import json; print(' '.join(r.replace('+', '').replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")

tb_comma := ,
tb_plusargs = +$(subst $(tb_comma), +,$(1)) +period_ns=$(TB_PERIOD)
tb_seed = $(patsubst seed=%,%,$(filter seed=%,$(subst $(tb_comma), ,$(1))))


# A run passes when the last line it prints, past the simulator's own closing
# lines, is the pass word and no error line came before it.
define tb_verdict
	@failed=0; total=0; \
	for log in $(1); do \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -n 1); \
	  seconds=$$(cat $${log%.log}.seconds 2>/dev/null || echo '?'); \
	  total=$$(echo "$$total + $${seconds:-0}" | bc 2>/dev/null || echo "$$total"); \
	  if [ "$$last" = "$(2)" ] && ! grep -q 'BENCH ERROR\|BENCH FAIL\|%Error\|^ERROR' $$log; then \
	    printf 'pass  %6ss  %s\n' "$$seconds" "$$log"; \
	  else \
	    printf 'FAIL  %6ss  %s: %s\n' "$$seconds" "$$log" "$$last"; failed=1; \
	  fi; \
	done; \
	echo "total $$total s"; \
	exit $$failed
endef

# timed run of one command into a log: $(call tb_timed,log,command)
define tb_timed
	@mkdir -p $(dir $(1))
	@start=$$(date +%s.%N); \
	$(2) > $(1) 2>&1; \
	echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f\n' > $(basename $(1)).seconds
endef

.PHONY: bench bench-verilator bench-four-state bench-random latency reset-x

bench: bench-verilator bench-four-state

$(TB_BUILD)/files.f: design.json $(wildcard macros/*.sv)
	@mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_RTL) > $@

# Verilator, as sign-off builds it
$(TB_BUILD)/verilator/urr_tb: $(TB_BUILD)/files.f $(TB_BENCH) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module urr_tb -Mdir $(TB_BUILD)/verilator -o urr_tb -j 4 \
	  -f $(TB_BUILD)/files.f $(TB_BENCH) > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || (tail -n 20 $(TB_BUILD)/verilator/build.log; exit 1)

$(TB_BUILD)/verilator/run.%.log: $(TB_BUILD)/verilator/urr_tb FORCE
	$(call tb_timed,$@,$< $(call tb_plusargs,$*))

bench-verilator: $(foreach run,$(TB_RUNS),$(TB_BUILD)/verilator/run.$(run).log)
	$(call tb_verdict,$^,BENCH PASS)

# the simulator, four-state
$(TB_BUILD)/sim/run.%.log: $(TB_BUILD)/files.f $(TB_BENCH) FORCE
	$(call tb_timed,$@,$(call TB_SIM,$(TB_BUILD)/files.f $(TB_BENCH),urr_tb,$(call tb_seed,$*),$(call tb_plusargs,$*)))

bench-four-state: $(foreach run,$(TB_RUNS),$(TB_BUILD)/sim/run.$(run).log)
	$(call tb_verdict,$^,BENCH PASS)

# every run from random start states of the design, and once from all ones
$(TB_BUILD)/random/%.log: $(TB_BUILD)/files.f $(TB_BENCH) FORCE
	$(call tb_timed,$@,$(call TB_SIM,$(TB_BUILD)/files.f $(TB_BENCH),urr_tb,$(call tb_seed,$(notdir $*)),\
	  $(if $(filter ones,$(subst /, ,$(dir $*))),$(TB_SIM_ONES_START),$(call TB_SIM_RANDOM_START,$(patsubst start%/,%,$(dir $*)))) \
	  $(call tb_plusargs,$(notdir $*))))

bench-random: $(foreach start,$(TB_RANDOM_SEEDS),$(foreach run,$(TB_RUNS),$(TB_BUILD)/random/start$(start)/$(run).log)) \
              $(foreach run,$(TB_RUNS),$(TB_BUILD)/random/ones/$(run).log)
	$(call tb_verdict,$^,BENCH PASS)

# cycles from an event's handshake to its writes at the farthest slice
$(TB_BUILD)/latency/latency.log: $(TB_BUILD)/files.f tests/latency/urr_latency_tb.sv FORCE
	$(call tb_timed,$@,$(call TB_SIM,$(TB_BUILD)/files.f tests/latency/urr_latency_tb.sv,urr_latency_tb,1,))

latency: $(TB_BUILD)/latency/latency.log
	$(call tb_verdict,$^,LATENCY PASS)

# no control output unknown once the resets have acted
$(TB_BUILD)/reset_x/reset_x.log: $(TB_BUILD)/files.f tests/reset_x/urr_reset_x_tb.sv FORCE
	$(call tb_timed,$@,$(call TB_SIM,$(TB_BUILD)/files.f tests/reset_x/urr_reset_x_tb.sv,urr_reset_x_tb,1,))

reset-x: $(TB_BUILD)/reset_x/reset_x.log
	$(call tb_verdict,$^,RESET-X PASS)

FORCE:
