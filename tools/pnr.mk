# Layout (laypnr) of both levels, one database per stage

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYPNR_THREADS := 8
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>&1)
PNR := build/pnr

urr_slice_STAGES := 1_floorplan 2_pdn 3_place
urr_top_STAGES := 1_floorplan 2_pdn 3_place

# script of each stage
STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_2_pdn := pdn
STAGE_SCRIPT_3_place := place

# The top starts from views of the placed slice.
SLICE_VIEWS := $(PNR)/urr_slice/views/urr_slice.lef $(PNR)/urr_slice/views/urr_slice_slow.lib \
  $(PNR)/urr_slice/views/urr_slice_fast.lib
urr_slice_VIEWS :=
urr_top_VIEWS := $(SLICE_VIEWS)
urr_slice_SCAN := flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl
urr_top_SCAN := flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl

# Content stamps: a stage reruns when the content of its scripts, inputs or
# tool version changes, never for a date alone.
define pnr_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(subst ',,$(3))'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# $(call pnr_stage,LEVEL,STAGE,INPUT)
define pnr_stage
$(PNR)/$(1)/stamps/$(2).sha256: FORCE $(3) $$($(1)_VIEWS)
	$$(call pnr_stamp,$$@,flow/common/platform.tcl flow/$(1)/setup.tcl flow/$(1)/$$(STAGE_SCRIPT_$(2)).tcl \
	  $$($(1)_SCAN) constraints/$(1).sdc $(3) $$($(1)_VIEWS),$$(LAYPNR_VERSION) threads $$(LAYPNR_THREADS))

$(PNR)/$(1)/$(2).odb: $(PNR)/$(1)/stamps/$(2).sha256
	@mkdir -p $(PNR)/$(1)
	@echo "layout of $(1): $(2)"
	@start=$$$$(date +%s); \
	RESULTS_DIR=$(PNR)/$(1) STAGE_INPUT=$(3) SDC=constraints/$(1).sdc SLICE_VIEWS="$$($(1)_VIEWS)" \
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

# Slice views: the abstract, and one timing view per corner, each written in a
# session of its own from the SDC without driving cells.
$(PNR)/urr_slice/stamps/views.sha256: FORCE $(PNR)/urr_slice/3_place.odb
	$(call pnr_stamp,$@,flow/common/platform.tcl flow/urr_slice/setup.tcl flow/urr_slice/views.tcl \
	  constraints/urr_slice.sdc $(PNR)/urr_slice/3_place.odb,$(LAYPNR_VERSION))

$(SLICE_VIEWS) &: $(PNR)/urr_slice/stamps/views.sha256
	@mkdir -p $(PNR)/urr_slice/views
	@for corner in slow fast; do \
	  RESULTS_DIR=$(PNR)/urr_slice/views STAGE_INPUT=$(PNR)/urr_slice/3_place.odb SDC=constraints/urr_slice.sdc \
	    VIEW_CORNER=$$corner $(LAYPNR) -threads $(LAYPNR_THREADS) -no_splash -exit \
	    -log $(PNR)/urr_slice/views/$$corner.log flow/urr_slice/views.tcl > /dev/null 2>&1 \
	    || { grep -E "ERROR|Error" $(PNR)/urr_slice/views/$$corner.log | tail -5; exit 1; }; \
	done
	@echo "views of urr_slice written"

# Pictures and the floorplan check read the DEF in OpenROAD, which cannot
# read the databases that the layout tool writes.
$(PNR)/%/3_place.png: $(PNR)/%/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR)/$*/3_place.def PICTURE=$@ \
	  BLOCK_LEFS="$(if $(filter urr_top,$*),$(PNR)/urr_slice/views/urr_slice.lef)" \
	  timeout 300 $(OPENROAD) -gui -no_splash flow/common/picture.tcl > $(PNR)/$*/picture.log 2>&1

$(PNR)/%/check_floorplan.txt: $(PNR)/%/3_place.odb scripts/check_floorplan.tcl
	LEVEL=$* CHECK_DEF=$(PNR)/$*/3_place.def FLOORPLAN_DEF=$(PNR)/$*/1_floorplan.def CHECK_REPORT=$@.new \
	  BLOCK_LEFS="$(if $(filter urr_top,$*),$(PNR)/urr_slice/views/urr_slice.lef)" \
	  timeout 600 $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(PNR)/$*/check_floorplan.log 2>&1 \
	  || { cat $(PNR)/$*/check_floorplan.log | tail -30; exit 1; }
	mv $@.new $@
	@cat $@

.PHONY: floorplan-slice floorplan-top place-slice place-top views-slice pictures check-floorplan
floorplan-slice: $(PNR)/urr_slice/2_pdn.odb
floorplan-top: $(PNR)/urr_top/2_pdn.odb
place-slice: $(PNR)/urr_slice/3_place.odb
place-top: $(PNR)/urr_top/3_place.odb
views-slice: $(SLICE_VIEWS)
pictures: $(PNR)/urr_slice/3_place.png $(PNR)/urr_top/3_place.png
check-floorplan: $(PNR)/urr_slice/check_floorplan.txt $(PNR)/urr_top/check_floorplan.txt

floorplan: floorplan-slice floorplan-top
place: place-slice place-top check-floorplan
views: views-slice
LAYOUT_STEPS_DONE += floorplan place views

FORCE:
