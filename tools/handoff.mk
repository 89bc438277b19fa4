# Hand-off views of both levels for chip integration, written by laypnr from the final routed databases

LAYPNR ?= laypnr
HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/common/platform.tcl flow/common/closing.tcl flow/common/handoff_setup.tcl
HANDOFF_SLICE_DIR := build/pnr/urr_slice/views
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_DIR)/urr_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_DIR)/urr_slice_$(corner).lib)

# The top reads the slice's views, the slice nothing but its own database.
HANDOFF_BLOCKS_urr_slice :=
HANDOFF_BLOCKS_urr_top := $(HANDOFF_SLICE_VIEWS)

# One laypnr session, its log in logs/ and its time in runtimes.txt
# $(call handoff_session,LEVEL,NAME,VARIABLES,SCRIPT)
define handoff_session
start=$$(date +%s); \
env LEVEL=$(1) STAGE_INPUT=build/pnr/$(1)/6_finish.odb SDC=constraints/$(1).sdc SLICE_VIEWS="$(HANDOFF_BLOCKS_$(1))" \
  RESULTS_DIR=$(HANDOFF)/$(1) $(3) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit \
  -log $(HANDOFF)/$(1)/logs/$(2).log $(4) > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(HANDOFF)/$(1)/logs/$(2).log | tail -5; echo "$(1): $(2) failed" >&2; exit 1; }; \
seconds=$$(( $$(date +%s) - start )); \
sed -i "/^$(2) /d" $(HANDOFF)/$(1)/runtimes.txt 2>/dev/null; \
echo "$(2) $$seconds s" >> $(HANDOFF)/$(1)/runtimes.txt; \
echo "$(1) $(2): $$seconds s"
endef

# $(call handoff_level,LEVEL)
define handoff_level
HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

# layout as the finish stage streams it
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final/$(1).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# parasitics, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: build/pnr/$(1)/6_finish.odb \
  $(HANDOFF_SCRIPTS) flow/common/handoff_views.tcl $(HANDOFF_BLOCKS_$(1))
	@mkdir -p $(HANDOFF)/$(1)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_session,$(1),spef_$$$$corner,HANDOFF_VIEW=spef VIEW_CORNER=$$$$corner,flow/common/handoff_views.tcl); \
	done

# netlists with and without the physical cells
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: build/pnr/$(1)/6_finish.odb \
  $(HANDOFF_SCRIPTS) flow/common/handoff_views.tcl $(HANDOFF_BLOCKS_$(1))
	@mkdir -p $(HANDOFF)/$(1)/logs
	@$$(call handoff_session,$(1),netlist,HANDOFF_VIEW=netlist VIEW_CORNER=typical,flow/common/handoff_views.tcl)

# constraints as sign-off reads them, a mode and a corner a session
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc)) &: \
  build/pnr/$(1)/6_finish.odb constraints/$(1).sdc $(HANDOFF_SCRIPTS) flow/common/handoff_views.tcl $(HANDOFF_BLOCKS_$(1))
	@mkdir -p $(HANDOFF)/$(1)/logs
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_session,$(1),sdc_$$$${mode}_$$$$corner,HANDOFF_VIEW=sdc VIEW_MODE=$$$$mode VIEW_CORNER=$$$$corner,flow/common/handoff_views.tcl); \
	done; done

# every file with its size and checksum, and the database it came from
$(HANDOFF)/$(1)/manifest.txt: $$(HANDOFF_FILES_$(1))
	@{ echo "$(1) views from build/pnr/$(1)/6_finish.odb, checkout $$$$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  sha256sum build/pnr/$(1)/6_finish.odb; \
	  for file in $$^; do printf '%12d  %s\n' $$$$(stat -c %s $$$$file) $$$$(basename $$$$file); done; \
	  cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$^); } > $$@.new
	@mv $$@.new $$@
	@echo "hand-off views of $(1) in $(HANDOFF)/$(1)"
endef

$(eval $(call handoff_level,urr_slice))
$(eval $(call handoff_level,urr_top))

# The slice's abstract and timing views are those that the top is built
# from, so they are copied, not written again.
$(HANDOFF)/urr_slice/urr_slice.lef: $(HANDOFF_SLICE_DIR)/urr_slice.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/urr_slice/urr_slice_%.lib: $(HANDOFF_SLICE_DIR)/urr_slice_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# The top's abstract and timing views, a corner a session, from the SDC
# without driving cells. The abstract comes with the slow corner.
$(HANDOFF)/urr_top/urr_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/urr_top/urr_top_$(corner).lib) &: \
  build/pnr/urr_top/6_finish.odb constraints/urr_top.sdc $(HANDOFF_SCRIPTS) flow/common/routed_views.tcl \
  $(HANDOFF_SLICE_VIEWS)
	@mkdir -p $(HANDOFF)/urr_top/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,urr_top,liberty_$$corner,VIEW_CORNER=$$corner LEVEL_SETUP=flow/common/handoff_setup.tcl,flow/common/routed_views.tcl); \
	done

# Pin order of the top for its neighbours, checked against the pin plan
$(HANDOFF)/urr_top/pin_order.txt: build/pnr/urr_top/6_finish.odb scripts/pin_order.tcl
	@mkdir -p $(HANDOFF)/urr_top/logs
	@PIN_DB=$< PIN_ORDER=$@.new $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit \
	  -log $(HANDOFF)/urr_top/logs/pin_order.log scripts/pin_order.tcl > /dev/null 2>&1 \
	  || { rm -f $@.new; grep -E "^FAIL|ERROR|Error" $(HANDOFF)/urr_top/logs/pin_order.log | head -20; \
	       echo "pin order of urr_top: check failed" >&2; exit 1; }
	@mv $@.new $@
	@grep -h '^PASS' $(HANDOFF)/urr_top/logs/pin_order.log

.PHONY: handoff pin-order
pin-order: $(HANDOFF)/urr_top/pin_order.txt
handoff: $(HANDOFF)/urr_slice/manifest.txt $(HANDOFF)/urr_top/manifest.txt pin-order
