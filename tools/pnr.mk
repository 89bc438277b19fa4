# Layout (laypnr) of both levels and of the four-slice derivative, one database per stage

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYPNR_THREADS := 8
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>&1)
PNR := build/pnr

urr_slice_STAGES := 1_floorplan 2_pdn 3_place 4_cts 5_route 6_finish
urr_top_STAGES := 1_floorplan 2_pdn 3_place 4_cts 5_route 5_eco 6_finish
urr_top4_STAGES := 1_floorplan 2_pdn 3_place 4_cts 5_route 5_eco 5_hold 6_finish

# script of each stage
STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_2_pdn := pdn
STAGE_SCRIPT_3_place := place
STAGE_SCRIPT_4_cts := clock
STAGE_SCRIPT_5_route := route
STAGE_SCRIPT_5_eco := eco
STAGE_SCRIPT_5_hold := hold
STAGE_SCRIPT_6_finish := finish

# shared scripts that a stage reads besides its own
STAGE_SHARED_3_place := flow/common/spares.tcl
STAGE_SHARED_4_cts := flow/common/closing.tcl tools/clock_tree.tcl
STAGE_SHARED_5_route := flow/common/closing.tcl tools/extraction.tcl
STAGE_SHARED_5_eco := flow/common/closing.tcl tools/extraction.tcl tools/routed_repair.tcl
STAGE_SHARED_6_finish := flow/common/closing.tcl flow/common/finish.tcl tools/extraction.tcl

# scripts and plans that one level's stage reads besides its own
urr_top_SHARED_1_floorplan := doc/pin_order.txt flow/common/pin_plan.tcl
urr_top_SHARED_3_place := tools/repair_settings.tcl
urr_top_SHARED_4_cts := flow/urr_top/clock_trunk.tcl flow/common/clock_balance.tcl

# The derivative reads its own pin plan and the slice's chain lengths, and
# its routing, routed repair and finish are the eight-slice top's stages.
urr_top4_SHARED_1_floorplan := doc/pin_order_top4.txt flow/common/pin_plan.tcl
urr_top4_SHARED_3_place := tools/repair_settings.tcl $(PNR)/urr_slice/scan_chains.txt
urr_top4_SHARED_4_cts := flow/urr_top/clock_trunk.tcl flow/common/clock_balance.tcl
urr_top4_SHARED_5_route := flow/urr_top/setup.tcl flow/urr_top/route.tcl
urr_top4_SHARED_5_eco := flow/urr_top/setup.tcl flow/urr_top/eco.tcl
urr_top4_SHARED_5_hold := flow/urr_top/setup.tcl flow/common/closing.tcl tools/extraction.tcl tools/routed_repair.tcl
urr_top4_SHARED_6_finish := flow/urr_top/setup.tcl flow/urr_top/finish.tcl
PNR_SDC_urr_top4 := constraints/urr_top.sdc

# The derivative is built around the released slice alone: its floorplan
# stops unless the slice's DEF has release 2.0's digest.
.PHONY: check-slice-digest
check-slice-digest: $(PNR)/urr_slice/6_finish.odb
	@sha256sum -c flow/urr_top4/slice.sha256 || { echo "urr_top4: the slice is not the released one" >&2; exit 1; }
$(PNR)/urr_top4/stamps/1_floorplan.sha256: check-slice-digest

# The top starts from views of the placed slice.
SLICE_VIEWS := $(PNR)/urr_slice/views/urr_slice.lef $(PNR)/urr_slice/views/urr_slice_slow.lib \
  $(PNR)/urr_slice/views/urr_slice_fast.lib
urr_slice_VIEWS :=
urr_top_VIEWS := $(SLICE_VIEWS)
urr_top4_VIEWS := $(SLICE_VIEWS)
urr_slice_SCAN := flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl
urr_top_SCAN := flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl
urr_top4_SCAN := $(urr_top_SCAN)

# Content stamps: a stage reruns when the content of its scripts, inputs or
# tool version changes, never for a date alone.
define pnr_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(subst ',,$(3))'; sha256sum $(2); } > $(1).$$$$.new; \
	  if cmp -s $(1).$$$$.new $(1); then rm -f $(1).$$$$.new; else mv -f $(1).$$$$.new $(1); echo "inputs changed: $(1)"; fi
endef

# $(call pnr_stage,LEVEL,STAGE,INPUT)
define pnr_stage
$(PNR)/$(1)/stamps/$(2).sha256: FORCE $(3) $$($(1)_VIEWS)
	$$(call pnr_stamp,$$@,flow/common/platform.tcl $$(STAGE_SHARED_$(2)) $$($(1)_SHARED_$(2)) flow/$(1)/setup.tcl flow/$(1)/$$(STAGE_SCRIPT_$(2)).tcl \
	  $$($(1)_SCAN) $(or $(PNR_SDC_$(1)),constraints/$(1).sdc) $(3) $$($(1)_VIEWS),$$(LAYPNR_VERSION) threads $$(LAYPNR_THREADS))

$(PNR)/$(1)/$(2).odb: $(PNR)/$(1)/stamps/$(2).sha256
	@mkdir -p $(PNR)/$(1)
	@echo "layout of $(1): $(2)"
	@start=$$$$(date +%s); \
	RESULTS_DIR=$(PNR)/$(1) STAGE_INPUT=$(3) SDC=$(or $(PNR_SDC_$(1)),constraints/$(1).sdc) SLICE_VIEWS="$$($(1)_VIEWS)" \
	  SLICE_CHAINS=$(PNR)/urr_slice/scan_chains.txt \
	  $$(LAYPNR) -threads $$(LAYPNR_THREADS) -no_splash -exit -log $(PNR)/$(1)/$(2).log \
	  flow/$(1)/$$(STAGE_SCRIPT_$(2)).tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(PNR)/$(1)/$(2).log | tail -5; exit 1; }; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	sed -i "/^$(2) /d" $(PNR)/$(1)/runtimes.txt 2>/dev/null; \
	echo "$(2) $$$${seconds} s" >> $(PNR)/$(1)/runtimes.txt; \
	echo "$(1) $(2): $$$${seconds} s"
endef

$(eval $(call pnr_stage,urr_slice,1_floorplan,build/urr_slice/synth/urr_slice.v))
$(eval $(call pnr_stage,urr_slice,2_pdn,$(PNR)/urr_slice/1_floorplan.odb))
$(eval $(call pnr_stage,urr_slice,3_place,$(PNR)/urr_slice/2_pdn.odb))
$(eval $(call pnr_stage,urr_top,1_floorplan,build/urr_top/synth/urr_top.v))
$(eval $(call pnr_stage,urr_top,2_pdn,$(PNR)/urr_top/1_floorplan.odb))
$(eval $(call pnr_stage,urr_top,3_place,$(PNR)/urr_top/2_pdn.odb))
$(eval $(call pnr_stage,urr_slice,4_cts,$(PNR)/urr_slice/3_place.odb))
$(eval $(call pnr_stage,urr_slice,5_route,$(PNR)/urr_slice/4_cts.odb))
$(eval $(call pnr_stage,urr_slice,6_finish,$(PNR)/urr_slice/5_route.odb))
$(eval $(call pnr_stage,urr_top,4_cts,$(PNR)/urr_top/3_place.odb))
$(eval $(call pnr_stage,urr_top,5_route,$(PNR)/urr_top/4_cts.odb))
$(eval $(call pnr_stage,urr_top,5_eco,$(PNR)/urr_top/5_route.odb))
$(eval $(call pnr_stage,urr_top,6_finish,$(PNR)/urr_top/5_eco.odb))
$(eval $(call pnr_stage,urr_top4,1_floorplan,build/urr_top4/synth/urr_top4.v))
$(eval $(call pnr_stage,urr_top4,2_pdn,$(PNR)/urr_top4/1_floorplan.odb))
$(eval $(call pnr_stage,urr_top4,3_place,$(PNR)/urr_top4/2_pdn.odb))
$(eval $(call pnr_stage,urr_top4,4_cts,$(PNR)/urr_top4/3_place.odb))
$(eval $(call pnr_stage,urr_top4,5_route,$(PNR)/urr_top4/4_cts.odb))
$(eval $(call pnr_stage,urr_top4,5_eco,$(PNR)/urr_top4/5_route.odb))
$(eval $(call pnr_stage,urr_top4,5_hold,$(PNR)/urr_top4/5_eco.odb))
$(eval $(call pnr_stage,urr_top4,6_finish,$(PNR)/urr_top4/5_hold.odb))

# Slice views: the abstract, and one timing view per corner, each written in a
# session of its own from the routed slice and the SDC without driving cells.
SLICE_VIEW_SOURCE := $(PNR)/urr_slice/6_finish.odb
SLICE_TYPICAL_VIEW := $(PNR)/urr_slice/views/urr_slice_typical.lib

$(PNR)/urr_slice/stamps/views.sha256: FORCE $(SLICE_VIEW_SOURCE)
	$(call pnr_stamp,$@,flow/common/platform.tcl flow/common/closing.tcl flow/urr_slice/setup.tcl \
	  flow/common/routed_views.tcl tools/extraction.tcl constraints/urr_slice.sdc $(SLICE_VIEW_SOURCE),$(LAYPNR_VERSION))

$(SLICE_VIEWS) $(SLICE_TYPICAL_VIEW) &: $(PNR)/urr_slice/stamps/views.sha256
	@mkdir -p $(PNR)/urr_slice/views
	@for corner in slow fast typical; do \
	  RESULTS_DIR=$(PNR)/urr_slice/views STAGE_INPUT=$(SLICE_VIEW_SOURCE) SDC=constraints/urr_slice.sdc \
	    VIEW_CORNER=$$corner LEVEL_SETUP=flow/urr_slice/setup.tcl $(LAYPNR) -threads $(LAYPNR_THREADS) -no_splash -exit \
	    -log $(PNR)/urr_slice/views/$$corner.log flow/common/routed_views.tcl > /dev/null 2>&1 \
	    || { grep -E "ERROR|Error" $(PNR)/urr_slice/views/$$corner.log | tail -5; exit 1; }; \
	done
	@echo "views of urr_slice written"

# GDS
# KLayout merges the cells' layouts into the DEF with the platform's layer
# map, and keeps the cells as instances. Its technology file is written at run
# time, with the LEF files this level reads. The SRAM stand-ins have no layout.
PLATFORM := $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_64x28.lef
PLATFORM_GDS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
urr_slice_BLOCK_LEFS :=
urr_slice_BLOCK_GDS :=
urr_top_BLOCK_LEFS := $(PNR)/urr_slice/views/urr_slice.lef
urr_top_BLOCK_GDS := build/urr_slice/final/urr_slice.gds
urr_top4_BLOCK_LEFS := $(urr_top_BLOCK_LEFS)
urr_top4_BLOCK_GDS := $(urr_top_BLOCK_GDS)

# One rule for every finished layout, the levels' and the ECOs':
# $(call stream_gds,LAYOUT_DIR,FINAL_DIR,DESIGN,BLOCK_LEFS,BLOCK_GDS)
define stream_gds
$(1)/6_finish.gds: $(1)/6_finish.odb $(5)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(PLATFORM_LEFS) $(4)),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM)/KLayout/asap7.lyt > $(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(3) -rd in_def=$(1)/6_finish.def \
	  -rd in_files="$(PLATFORM_GDS) $(5)" -rd seal_file= -rd out_file=$(1)/6_finish_new.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(1)/6_finish_gds.log 2>&1 || { tail -20 $(1)/6_finish_gds.log; exit 1; }
	mv $(1)/6_finish_new.gds $$@

# the files that sign-off reads
$(2)/$(3).gds: $(1)/6_finish.gds
	@mkdir -p $(2)
	cp $(1)/6_finish.def $(2)/$(3).def
	cp $(1)/6_finish.v $(2)/$(3).v
	cp $$< $$@
endef

$(foreach level,urr_slice urr_top urr_top4,$(eval $(call stream_gds,$(PNR)/$(level),build/$(level)/final,$(level),$($(level)_BLOCK_LEFS),$($(level)_BLOCK_GDS))))

# Pictures and the floorplan check read the DEF in OpenROAD, which cannot
# read the databases that the layout tool writes.
$(PNR)/%.png: $(PNR)/%.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR)/$*.def PICTURE=$@ \
	  BLOCK_LEFS="$(if $(filter urr_top/% urr_top4/%,$*),$(PNR)/urr_slice/views/urr_slice.lef)" \
	  timeout 300 $(OPENROAD) -gui -no_splash flow/common/picture.tcl > $(PNR)/$*_picture.log 2>&1

# the clock tree's buffers over the placed cells, after the clock stage
$(PNR)/%/4_cts_clock.png: $(PNR)/%/4_cts.odb scripts/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR)/$*/4_cts.def PICTURE=$@ \
	  BLOCK_LEFS="$(if $(filter urr_top urr_top4,$*),$(PNR)/urr_slice/views/urr_slice.lef)" \
	  timeout 300 $(OPENROAD) -gui -no_splash scripts/clock_picture.tcl > $(PNR)/$*/4_cts_clock_picture.log 2>&1; \
	  test -s $@ || { tail -5 $(PNR)/$*/4_cts_clock_picture.log; echo "no clock picture of $*" >&2; exit 1; }

$(PNR)/%/check_floorplan.txt: $(PNR)/%/3_place.odb scripts/check_floorplan.tcl
	LEVEL=$* CHECK_DEF=$(PNR)/$*/3_place.def FLOORPLAN_DEF=$(PNR)/$*/1_floorplan.def CHECK_REPORT=$@.new \
	  $(if $(filter urr_top4,$*),SLICE_COUNT=4 INSTANCE_PREFIX=u_top.) \
	  BLOCK_LEFS="$(if $(filter urr_top urr_top4,$*),$(PNR)/urr_slice/views/urr_slice.lef)" \
	  timeout 600 $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(PNR)/$*/check_floorplan.log 2>&1 \
	  || { cat $(PNR)/$*/check_floorplan.log | tail -30; exit 1; }
	mv $@.new $@
	@cat $@

.PHONY: floorplan-slice floorplan-top place-slice place-top views-slice pictures check-floorplan
.PHONY: cts-slice cts-top route-slice route-top finish-slice finish-top
cts-slice: $(PNR)/urr_slice/4_cts.odb
cts-top: $(PNR)/urr_top/4_cts.odb
route-slice: $(PNR)/urr_slice/5_route.odb
route-top: $(PNR)/urr_top/5_route.odb
finish-slice: build/urr_slice/final/urr_slice.gds
finish-top: build/urr_top/final/urr_top.gds
floorplan-slice: $(PNR)/urr_slice/2_pdn.odb
floorplan-top: $(PNR)/urr_top/2_pdn.odb
place-slice: $(PNR)/urr_slice/3_place.odb
place-top: $(PNR)/urr_top/3_place.odb
views-slice: $(SLICE_VIEWS) $(SLICE_TYPICAL_VIEW)
pictures: $(foreach level,urr_slice urr_top,$(PNR)/$(level)/3_place.png $(PNR)/$(level)/6_finish.png)
check-floorplan: $(PNR)/urr_slice/check_floorplan.txt $(PNR)/urr_top/check_floorplan.txt
check-floorplan-top4: $(PNR)/urr_top4/check_floorplan.txt

.PHONY: check-floorplan-top4 floorplan-top4 place-top4 cts-top4 route-top4 eco-top4 finish-top4 pictures-top4
floorplan-top4: $(PNR)/urr_top4/2_pdn.odb
place-top4: $(PNR)/urr_top4/3_place.odb
cts-top4: $(PNR)/urr_top4/4_cts.odb
route-top4: $(PNR)/urr_top4/5_route.odb
eco-top4: $(PNR)/urr_top4/5_eco.odb
finish-top4: build/urr_top4/final/urr_top4.gds
pictures-top4: $(PNR)/urr_top4/3_place.png $(PNR)/urr_top4/4_cts_clock.png $(PNR)/urr_top4/6_finish.png

floorplan: floorplan-slice floorplan-top
place: place-slice place-top check-floorplan
views: views-slice
cts: cts-slice cts-top
route: route-slice route-top
finish: finish-slice finish-top
LAYOUT_STEPS_DONE += floorplan place views cts route finish

FORCE:

# Rounds of the routed repair, each with what it kept or undid
$(PNR)/%/5_eco_rounds.txt: $(PNR)/%/5_eco.odb tools/repair_rounds.py
	python3 tools/repair_rounds.py $(PNR)/$*/5_eco.log $@

.PHONY: repair-rounds-top4
repair-rounds-top4: $(PNR)/urr_top4/5_eco_rounds.txt
