# Not included by the Makefile. With these rules, commit 3c2fb5c rebuilds
# release 2.1; there they stand as tools/spare_eco.mk and part of scripts/spares.mk.

# A metal-only ECO of the routed urr_top on its spare cells (laypnr), from
# the edit lists in eco/, and equivalence of its routed netlist with the
# patched RTL (eqcheck). Release 2.1 is made with it.

SPARE_ECO := urr_top_eco2
SPARE_ECO_DIR := build/$(SPARE_ECO)
SPARE_ECO_PNR := build/pnr/$(SPARE_ECO)
SPARE_ECO_START := build/pnr/urr_top/6_finish.odb
SPARE_ECO_EDITS := $(sort $(wildcard eco/*.edits))
SPARE_ECO_SCRIPTS := flow/common/platform.tcl flow/common/closing.tcl flow/common/finish.tcl flow/urr_top/setup.tcl \
  flow/urr_top/eco_setup.tcl flow/urr_top/spare_eco.tcl flow/urr_top/eco_route.tcl flow/urr_top/eco_finish.tcl \
  flow/urr_top/eco_scan.tcl tools/eco_edits.tcl tools/extraction.tcl scripts/eco_splice_def.py constraints/urr_top.sdc

# A gate goes onto a spare at most this far from the cells that it meets
SPARE_REACH_UM := 40

# $(call spare_session,FOLDER,NAME,SCRIPT,VARIABLES)
define spare_session
echo "$(SPARE_ECO): $(2)"; \
RESULTS_DIR=$(1) SDC=constraints/urr_top.sdc SLICE_VIEWS="$(ECO_SLICE_VIEWS)" $(4) \
  $(LAYPNR) -threads $(LAYPNR_THREADS) -no_splash -exit -log $(1)/$(2).log $(3) > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(1)/$(2).log | tail -5; exit 1; }
endef

$(SPARE_ECO_PNR)/stamps/6_finish.sha256: FORCE $(SPARE_ECO_START) $(ECO_SLICE_VIEWS)
	$(call pnr_stamp,$@,$(SPARE_ECO_SCRIPTS) $(SPARE_ECO_EDITS) $(SPARE_ECO_START) $(ECO_SLICE_VIEWS),$(LAYPNR_VERSION) threads $(LAYPNR_THREADS) reach $(SPARE_REACH_UM))

# Sessions: the edits, the held-wire route of the changed nets with its
# wiring spliced into the edited DEF, and the finish. No timing repair runs,
# since it would add or resize cells.
$(SPARE_ECO_PNR)/6_finish.odb: $(SPARE_ECO_PNR)/stamps/6_finish.sha256
	@[ -n "$(SPARE_ECO_EDITS)" ] || { echo "no edit list in eco/: there is no metal-only ECO to make" >&2; exit 1; }
	@mkdir -p $(SPARE_ECO_PNR)
	@rm -f $(SPARE_ECO_PNR)/stage_figures.txt $(SPARE_ECO_PNR)/6_finish.odb
	@echo "layout of $(SPARE_ECO): metal-only ECO on $(SPARE_ECO_START)"
	@start=$$(date +%s); \
	$(call spare_session,$(SPARE_ECO_PNR),5_spare_edits,flow/urr_top/spare_eco.tcl,STAGE_INPUT=$(SPARE_ECO_START) \
	  ECO_EDITS="$(SPARE_ECO_EDITS)" SPARE_REACH_UM=$(SPARE_REACH_UM)); \
	cat $(SPARE_ECO_PNR)/spare_mapping.txt; \
	$(call spare_session,$(SPARE_ECO_PNR),5_spare_route,flow/urr_top/eco_route.tcl,ROUTE_INPUT=$(SPARE_ECO_PNR)/5_spare_placed.def \
	  ROUTE_OUTPUT=$(SPARE_ECO_PNR)/5_spare_route_out.def); \
	python3 scripts/eco_splice_def.py --placed $(SPARE_ECO_PNR)/5_spare_placed.def --routed $(SPARE_ECO_PNR)/5_spare_route_out.def \
	  --out $(SPARE_ECO_PNR)/5_spare_routed.def --report $(SPARE_ECO_PNR)/5_spare_route_taken.txt || exit 1; \
	$(call spare_session,$(SPARE_ECO_PNR),6_finish,flow/urr_top/eco_finish.tcl,STAGE_INPUT=$(SPARE_ECO_PNR)/5_spare_routed.def); \
	echo "6_finish $$(( $$(date +%s) - start )) s" > $(SPARE_ECO_PNR)/runtimes.txt; \
	cat $(SPARE_ECO_PNR)/runtimes.txt

# GDS, streamed as for the release, and the files that sign-off reads: the
# rule of tools/pnr.mk, made for both ECOs at the end of tools/spare_eco.mk

# Equivalence of the routed netlist with the patched RTL
$(SPARE_ECO_DIR)/stamps/eqcheck_layout.sha256: FORCE $(SPARE_ECO_PNR)/6_finish.odb
	$(call content_stamp,$@,tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py tools/eqcheck/cut_box_scan.py $(SPARE_ECO_PNR)/6_finish.odb $(ECO_TOP_RTL),$(GATESYN_VERSION) $(EQCHECK_VERSION) $(LAYPNR_VERSION) $(urr_top_CLOCKS) $(urr_top_EQCHECK_KEYS))

$(SPARE_ECO_DIR)/eqcheck_layout/PASS: $(SPARE_ECO_DIR)/stamps/eqcheck_layout.sha256 $(ECO_DIR)/synth/urr_top.v
	rm -rf $(SPARE_ECO_DIR)/eqcheck_layout
	mkdir -p $(SPARE_ECO_DIR)/eqcheck_layout
	@DB=$(SPARE_ECO_PNR)/6_finish.odb OUT=$(SPARE_ECO_DIR)/routed.v $(LAYPNR) -no_splash -exit tools/eqcheck/netlist_from_db.tcl \
	  > $(SPARE_ECO_DIR)/routed_netlist.log 2>&1 || { tail -5 $(SPARE_ECO_DIR)/routed_netlist.log; exit 1; }
	@echo "equivalence of the routed $(SPARE_ECO) with the patched RTL"
	$(call eco_equivalence,$(SPARE_ECO_DIR)/eqcheck_layout,$(SPARE_ECO_DIR)/routed.v,scan)

# The mapping must stop when no spare of a kind is within reach: a copy of
# the start without the free spares of the first gate's kind in a box
# around its target stops with the message.
SPARE_ECO_TAKEN := $(SPARE_ECO_PNR)/taken
SPARE_TAKEN_BOX_UM := 100

$(SPARE_ECO_TAKEN)/start.odb: $(SPARE_ECO_START) $(SPARE_ECO_PNR)/6_finish.odb flow/urr_top/spare_take.tcl
	@mkdir -p $(dir $@)
	@SPARE_MAPPING=$(SPARE_ECO_PNR)/spare_mapping.txt SPARE_BOX_UM=$(SPARE_TAKEN_BOX_UM) DB=$(SPARE_ECO_START) OUT=$@ \
	  $(LAYPNR) -no_splash -exit flow/urr_top/spare_take.tcl > $(SPARE_ECO_TAKEN)/take.log 2>&1 \
	  || { tail -5 $(SPARE_ECO_TAKEN)/take.log; exit 1; }
	@grep '^spare take' $(SPARE_ECO_TAKEN)/take.log

.PHONY: spare-eco spare-eco-too-far eqcheck-layout-spare-eco
spare-eco: $(SPARE_ECO_DIR)/final/urr_top.gds
eqcheck-layout-spare-eco: $(SPARE_ECO_DIR)/eqcheck_layout/PASS

spare-eco-too-far: $(SPARE_ECO_TAKEN)/start.odb
	@if RESULTS_DIR=$(SPARE_ECO_TAKEN) SDC=constraints/urr_top.sdc SLICE_VIEWS="$(ECO_SLICE_VIEWS)" STAGE_INPUT=$< \
	    ECO_EDITS="$(SPARE_ECO_EDITS)" SPARE_REACH_UM=$(SPARE_REACH_UM) $(LAYPNR) -threads $(LAYPNR_THREADS) -no_splash -exit \
	    -log $(SPARE_ECO_TAKEN)/5_spare_edits.log flow/urr_top/spare_eco.tcl > /dev/null 2>&1; then \
	  echo "the ECO mapped every gate with the near spares taken away"; exit 1; fi
	@message=$$(grep -o 'spare eco: no free spare of kind .*' $(SPARE_ECO_TAKEN)/5_spare_edits.log | head -1); \
	if [ -n "$$message" ]; then echo "stops as it should: $$message"; \
	else echo "the ECO failed for another reason: $(SPARE_ECO_TAKEN)/5_spare_edits.log"; exit 1; fi

# GDS of both ECOs, once the layout rules are read
$(eval $(call stream_gds,$(ECO_PNR),$(ECO_DIR)/final,urr_top,$(urr_top_BLOCK_LEFS),$(urr_top_BLOCK_GDS)))
$(eval $(call stream_gds,$(SPARE_ECO_PNR),$(SPARE_ECO_DIR)/final,urr_top,$(urr_top_BLOCK_LEFS),$(urr_top_BLOCK_GDS)))

# Spare report, checks and pictures of the ECO'd top (from scripts/spares.mk)
SPARE_ECO_LEVEL := urr_top_eco2
$(eval $(call spare_report,$(SPARE_ECO_LEVEL)))

# The top after its metal-only ECO
SPARE_ECO_SPARES := $(SPARES)/$(SPARE_ECO_LEVEL)

.PHONY: spare-report-eco spare-check-eco
spare-report-eco: $(SPARE_ECO_SPARES)/spares.rpt
	@sed -n '1p;/^kind/,/^controller/p;/^used spares/,/^$$/p' $<

# The ECO's spares were placed with the 2.0 top, so the kept check compares
# them with that placement.
spare-check-eco: $(SPARE_ECO_SPARES)/spares.rpt
	@failed=0; \
	python3 scripts/spare_check.py eco $< || failed=1; \
	python3 scripts/spare_check.py kept build/pnr/urr_top/3_place.def build/pnr/$(SPARE_ECO_LEVEL)/6_finish.def || failed=1; \
	python3 scripts/spare_check.py near $< || failed=1; \
	exit $$failed

# Pictures of the ECO's corner with the used spares, the free ones and the
# nets that lost their wires in the ECO
SPARE_AREA_west := 0 30 80 110
SPARE_AREA_used := 0 48 24 66

$(SPARE_ECO_SPARES)/spares_%.png: build/pnr/$(SPARE_ECO_LEVEL)/6_finish.odb build/pnr/$(SPARE_ECO_LEVEL)/spare_mapping.txt \
  scripts/spare_picture.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	@[ -n "$(SPARE_AREA_$*)" ] || { echo "no picture area named $*" >&2; exit 1; }
	@nets=$$(sed -n '/^nets without wires/,$$ s/^  *//p' build/pnr/$(SPARE_ECO_LEVEL)/spare_mapping.txt); \
	[ -n "$$nets" ] || { echo "no changed nets in build/pnr/$(SPARE_ECO_LEVEL)/spare_mapping.txt" >&2; exit 1; }; \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/pnr/$(SPARE_ECO_LEVEL)/6_finish.def PICTURE=$@ \
	  PICTURE_AREA="$(SPARE_AREA_$*)" PICTURE_NETS="$$nets" BLOCK_LEFS=build/pnr/urr_slice/views/urr_slice.lef \
	  timeout 300 $(OPENROAD) -gui -no_splash scripts/spare_picture.tcl > $(SPARE_ECO_SPARES)/picture_$*.log 2>&1; \
	[ -s $@ ] || { tail -5 $(SPARE_ECO_SPARES)/picture_$*.log; echo "no picture written: $@" >&2; exit 1; }

.PHONY: spare-pictures-eco
spare-pictures-eco: $(SPARE_ECO_SPARES)/spares_west.png $(SPARE_ECO_SPARES)/spares_used.png
