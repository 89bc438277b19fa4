# Not included by the Makefile. With these rules, commit 3c2fb5c rebuilds
# release 2.1; there they stand as tools/eco.mk.

# A functional ECO of urr_top: synthesis of the patched RTL (gatesyn), the
# ECO on the routed top (laypnr), its GDS, and equivalence of both netlists
# with the patched RTL (eqcheck). Release 1.1 was made with it.

ECO_LEVEL := urr_top_eco
ECO_DIR := build/$(ECO_LEVEL)
ECO_PNR := build/pnr/$(ECO_LEVEL)
ECO_START := build/pnr/urr_top/6_finish.odb
ECO_TOP_RTL := $(addprefix $(ECO_DIR)/src/,rtl/common/urr_pkg.sv \
  $(filter-out rtl/common/urr_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) rtl/slice/urr_slice.sv \
  $(sort $(wildcard rtl/top/*.sv)))
ECO_SLICE_VIEWS := build/pnr/urr_slice/views/urr_slice.lef build/pnr/urr_slice/views/urr_slice_slow.lib \
  build/pnr/urr_slice/views/urr_slice_fast.lib

# Synthesis, as for the release
$(ECO_DIR)/stamps/synth.sha256: FORCE $(ECO_DIR)/src/applied
	$(call content_stamp,$@,tools/synth.tcl constraints/urr_top.sdc $(ECO_TOP_RTL),$(GATESYN_VERSION) $(urr_top_RESETS) / $(urr_top_BOXES))

$(ECO_DIR)/synth/urr_top.v: $(ECO_DIR)/stamps/synth.sha256
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	@echo "synthesis of $(ECO_LEVEL)"
	@$(GATESYN) tools/synth.tcl urr_top $(ECO_DIR)/synth constraints/urr_top.sdc "$(urr_top_RESETS)" "$(urr_top_BOXES)" \
	  $(ECO_TOP_RTL) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	@cat $(ECO_DIR)/synth/cells.txt

# Equivalence with the patched RTL: $(call eco_equivalence,FOLDER,NETLIST,SCAN)
# With SCAN set, the netlist is a routed one: its scan outputs come off, as
# do the reference's, and scan_en is held low.
define eco_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	@$(GATESYN) ref --top urr_top $(addprefix --lib ,$(shell cat $(ECO_DIR)/synth/libraries.txt)) \
	  --blackbox urr_slice $(if $(3),--remove-port scan_out) -o $(1)/in/ref.v \
	  --findings $(1)/in/ref.findings $(ECO_TOP_RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$(if $(3),python3 tools/eqcheck/drop_ports.py $(2) $(1)/in/urr_top.v scan_out && \
	  python3 tools/eqcheck/cut_box_scan.py urr_slice $(1)/in/ref.v && \
	  python3 tools/eqcheck/cut_box_scan.py urr_slice $(1)/in/urr_top.v,cp $(2) $(1)/in/urr_top.v && \
	  cp -r $(ECO_DIR)/synth/stages $(1)/in/stages)
	@sed -e "s|@TOP@|urr_top|g" \
	    -e "s|@LIBS@|$(shell sed "s/.*/'&'/" $(ECO_DIR)/synth/libraries.txt | paste -sd, -)|" \
	    -e "s|@CLOCKS@|$(urr_top_CLOCKS)|" \
	    -e "s|@EXTRA@|$(urr_top_EQCHECK_KEYS)|" \
	    $(if $(3),-e "/^hints:/d") tools/eqcheck/job.yaml.in > $(1)/job.yaml
	$(if $(3),@echo "constants: {scan_en: 0}" >> $(1)/job.yaml)
	@cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; \
	  if [ $$status -ne 0 ]; then echo "$(ECO_LEVEL): eqcheck exit $$status, $(2) not proved equal" >&2; exit 1; fi
	touch $(1)/PASS
endef

$(ECO_DIR)/stamps/eqcheck.sha256: FORCE $(ECO_DIR)/synth/urr_top.v
	$(call content_stamp,$@,tools/eqcheck/job.yaml.in $(ECO_DIR)/synth/urr_top.v $(ECO_TOP_RTL),$(GATESYN_VERSION) $(EQCHECK_VERSION) $(urr_top_CLOCKS) $(urr_top_EQCHECK_KEYS))

$(ECO_DIR)/eqcheck/PASS: $(ECO_DIR)/stamps/eqcheck.sha256
	@echo "equivalence of the synthesized $(ECO_LEVEL)"
	$(call eco_equivalence,$(ECO_DIR)/eqcheck,$(ECO_DIR)/synth/urr_top.v,)

# The ECO stage on the routed top, through fillers and the netlist
# Sessions, each from the last one's DEF: the netlist update and placement,
# a held-wire route of the nets without wires, rounds of timing repair each
# with its own held-wire route, and the finish. Only the sessions that read
# the start database or write the end read or write databases.
ECO_SCRIPTS := flow/common/platform.tcl flow/common/closing.tcl flow/common/finish.tcl flow/urr_top/setup.tcl \
  flow/urr_top/eco_setup.tcl flow/urr_top/eco_update.tcl flow/urr_top/eco_repair.tcl flow/urr_top/eco_finish.tcl \
  flow/urr_top/eco_scan.tcl flow/urr_top/eco_route.tcl tools/eco_edits.tcl tools/extraction.tcl scripts/eco_scan_netlist.py \
  scripts/eco_splice_def.py constraints/urr_top.sdc

# Repair rounds: setup, hold, then threshold flavours alone. The last may
# swap cells of the start database too, since flavours share one layout and keep the wires,
# and it aims 25 ps above zero to win back what the hold round cost.
ECO_ROUNDS := setup hold flavours
ECO_REPAIR_setup := -setup -setup_margin 5 -hold_margin 5
ECO_REPAIR_hold := -hold -setup_margin 5 -hold_margin 5
ECO_REPAIR_flavours := -setup -setup_margin 25 -hold_margin 5 -sequence vt_swap -skip_cell_moves
ECO_FLAVOURS_setup := 0
ECO_FLAVOURS_hold := 0
ECO_FLAVOURS_flavours := 1

# $(call eco_session,NAME,SCRIPT,VARIABLES)
define eco_session
echo "$(ECO_LEVEL): $(1)"; \
RESULTS_DIR=$(ECO_PNR) SDC=constraints/urr_top.sdc SLICE_VIEWS="$(ECO_SLICE_VIEWS)" $(3) \
  $(LAYPNR) -threads $(LAYPNR_THREADS) -no_splash -exit -log $(ECO_PNR)/$(1).log $(2) > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(ECO_PNR)/$(1).log | tail -5; exit 1; }
endef

# $(call eco_route,NAME,PLACED DEF,ROUTED DEF): the held-wire route, and its
# wiring spliced into the placed DEF
define eco_route
$(call eco_session,$(1),flow/urr_top/eco_route.tcl,ROUTE_INPUT=$(2) ROUTE_OUTPUT=$(ECO_PNR)/$(1)_out.def); \
python3 scripts/eco_splice_def.py --placed $(2) --routed $(ECO_PNR)/$(1)_out.def --out $(3) \
  --report $(ECO_PNR)/$(1)_taken.txt || exit 1
endef

$(ECO_PNR)/stamps/6_finish.sha256: FORCE $(ECO_START) $(ECO_DIR)/synth/urr_top.v $(ECO_SLICE_VIEWS)
	$(call pnr_stamp,$@,$(ECO_SCRIPTS) $(ECO_START) $(ECO_DIR)/synth/urr_top.v $(ECO_SLICE_VIEWS),$(LAYPNR_VERSION) threads $(LAYPNR_THREADS) rounds $(ECO_ROUNDS) $(foreach round,$(ECO_ROUNDS),$(ECO_REPAIR_$(round)) $(ECO_FLAVOURS_$(round))))

$(ECO_PNR)/6_finish.odb: $(ECO_PNR)/stamps/6_finish.sha256
	@mkdir -p $(ECO_PNR)
	@rm -f $(ECO_PNR)/stage_figures.txt $(ECO_PNR)/6_finish.odb
	@echo "layout of $(ECO_LEVEL): ECO on $(ECO_START)"
	@start=$$(date +%s); \
	$(call eco_session,5_eco_placement,flow/urr_top/eco_update.tcl,STAGE_INPUT=$(ECO_START) ECO_NETLIST=$(ECO_DIR)/synth/urr_top.v); \
	$(call eco_route,5_eco_route,$(ECO_PNR)/5_eco_placed.def,$(ECO_PNR)/5_eco_routed.def); \
	routed=$(ECO_PNR)/5_eco_routed.def; \
	$(foreach round,$(ECO_ROUNDS),\
	  $(call eco_session,5_eco_$(round),flow/urr_top/eco_repair.tcl,STAGE_INPUT=$$routed OLD_CELLS=$(ECO_PNR)/old_cells.txt \
	    REPAIR_ROUND=$(round) REPAIR_ARGS="$(ECO_REPAIR_$(round))" REPAIR_FLAVOURS=$(ECO_FLAVOURS_$(round))); \
	  python3 scripts/eco_splice_def.py --placed $(ECO_PNR)/5_eco_$(round)_repaired.def --wired $$routed \
	    --changed $(ECO_PNR)/5_eco_$(round)_changed.txt --out $(ECO_PNR)/5_eco_$(round)_unwired.def || exit 1; \
	  $(call eco_route,5_eco_$(round)_route,$(ECO_PNR)/5_eco_$(round)_unwired.def,$(ECO_PNR)/5_eco_$(round)_routed.def); \
	  routed=$(ECO_PNR)/5_eco_$(round)_routed.def;) \
	$(call eco_session,6_finish,flow/urr_top/eco_finish.tcl,STAGE_INPUT=$$routed); \
	echo "6_finish $$(( $$(date +%s) - start )) s" > $(ECO_PNR)/runtimes.txt; \
	cat $(ECO_PNR)/runtimes.txt

# GDS, streamed as for the release, and the files that sign-off reads: the
# rule of tools/pnr.mk, made for both ECOs at the end of tools/spare_eco.mk

$(ECO_PNR)/6_finish.png: $(ECO_PNR)/6_finish.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR)/6_finish.def PICTURE=$@ BLOCK_LEFS=build/pnr/urr_slice/views/urr_slice.lef \
	  timeout 300 $(OPENROAD) -gui -no_splash flow/common/picture.tcl > $(ECO_PNR)/6_finish_picture.log 2>&1

# equivalence of the routed netlist
$(ECO_DIR)/stamps/eqcheck_layout.sha256: FORCE $(ECO_PNR)/6_finish.odb
	$(call content_stamp,$@,tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py tools/eqcheck/cut_box_scan.py $(ECO_PNR)/6_finish.odb $(ECO_TOP_RTL),$(GATESYN_VERSION) $(EQCHECK_VERSION) $(LAYPNR_VERSION) $(urr_top_CLOCKS) $(urr_top_EQCHECK_KEYS))

$(ECO_DIR)/eqcheck_layout/PASS: $(ECO_DIR)/stamps/eqcheck_layout.sha256 $(ECO_DIR)/synth/urr_top.v
	rm -rf $(ECO_DIR)/eqcheck_layout
	mkdir -p $(ECO_DIR)/eqcheck_layout
	@DB=$(ECO_PNR)/6_finish.odb OUT=$(ECO_DIR)/routed.v $(LAYPNR) -no_splash -exit tools/eqcheck/netlist_from_db.tcl \
	  > $(ECO_DIR)/routed_netlist.log 2>&1 || { tail -5 $(ECO_DIR)/routed_netlist.log; exit 1; }
	@echo "equivalence of the routed $(ECO_LEVEL)"
	$(call eco_equivalence,$(ECO_DIR)/eqcheck_layout,$(ECO_DIR)/routed.v,scan)

.PHONY: synth-eco eqcheck-eco eco eqcheck-layout-eco
synth-eco: $(ECO_DIR)/synth/urr_top.v
eqcheck-eco: $(ECO_DIR)/eqcheck/PASS
eco: $(ECO_DIR)/final/urr_top.gds $(ECO_PNR)/6_finish.png $(ECO_PNR)/6_finish_west.png
eqcheck-layout-eco: $(ECO_DIR)/eqcheck_layout/PASS

.PHONY: equivalence-eco equivalence-layout-eco
equivalence-eco: eqcheck-eco
equivalence-layout-eco: eqcheck-layout-eco

# the west end, where the ECO's cells went
$(ECO_PNR)/6_finish_west.png: $(ECO_PNR)/6_finish.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR)/6_finish.def PICTURE=$@ PICTURE_AREA="0 30 80 110" \
	  BLOCK_LEFS=build/pnr/urr_slice/views/urr_slice.lef \
	  timeout 300 $(OPENROAD) -gui -no_splash flow/common/picture.tcl > $(ECO_PNR)/6_finish_west_picture.log 2>&1
