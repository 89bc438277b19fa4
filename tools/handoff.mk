# Hand-off views of both levels for chip integration, written by laypnr from the final routed databases

LAYPNR ?= laypnr
LAYPNR_HANDOFF_VERSION := $(shell $(LAYPNR) -version 2>&1)
HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/common/platform.tcl flow/common/closing.tcl flow/common/handoff_setup.tcl tools/extraction.tcl
HANDOFF_SLICE_DIR := build/pnr/urr_slice/views
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_DIR)/urr_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_DIR)/urr_slice_$(corner).lib)

# The top's constraints source the sign-off helper, whose budgets end up in
# the constraint and timing views.
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Sources of each level: routed database, streamed layout and block views.
# The top reads the slice's views, the slice nothing but its own database.
HANDOFF_SPARES_urr_slice := build/spares/urr_slice/spares.rpt
HANDOFF_SPARES_urr_top := build/spares/urr_top/spares.rpt
HANDOFF_SPARES_urr_top4 := build/spares/urr_top4/spares.rpt
HANDOFF_DB_urr_slice := build/pnr/urr_slice/6_finish.odb
HANDOFF_GDS_urr_slice := build/urr_slice/final/urr_slice.gds
HANDOFF_BLOCKS_urr_slice :=
HANDOFF_SDC_urr_slice := constraints/urr_slice.sdc

HANDOFF_DB_urr_top := build/pnr/urr_top/6_finish.odb
HANDOFF_GDS_urr_top := build/urr_top/final/urr_top.gds
HANDOFF_BLOCKS_urr_top := $(HANDOFF_SLICE_VIEWS)
HANDOFF_SDC_urr_top := constraints/urr_top.sdc

# The four-slice derivative takes the top's constraints.
HANDOFF_DB_urr_top4 := build/pnr/urr_top4/6_finish.odb
HANDOFF_GDS_urr_top4 := build/urr_top4/final/urr_top4.gds
HANDOFF_BLOCKS_urr_top4 := $(HANDOFF_SLICE_VIEWS)
HANDOFF_SDC_urr_top4 := constraints/urr_top.sdc

# Content stamps: a view is written again when the content of its inputs or
# the tool version changes, never for a date alone. The stamp sums the
# stamp rule's own prerequisites.
# $(call handoff_stamp,STAMP,WORDS)
define handoff_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(subst ',,$(2))'; sha256sum $(filter-out FORCE,$^); } > $(1).$$$$.new; \
	  if cmp -s $(1).$$$$.new $(1); then rm -f $(1).$$$$.new; else mv -f $(1).$$$$.new $(1); echo "inputs changed: $(1)"; fi
endef

HANDOFF_STAMP_WORDS = $(LAYPNR_HANDOFF_VERSION) threads $(HANDOFF_THREADS)

# One laypnr session, its log in logs/ and its time in runtimes.txt
# $(call handoff_session,LEVEL,MODULE,NAME,VARIABLES,SCRIPT)
define handoff_session
start=$$(date +%s); \
env LEVEL=$(2) STAGE_INPUT=$(HANDOFF_DB_$(1)) SDC=$(HANDOFF_SDC_$(1)) SLICE_VIEWS="$(HANDOFF_BLOCKS_$(1))" \
  RESULTS_DIR=$(HANDOFF)/$(1) $(4) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit \
  -log $(HANDOFF)/$(1)/logs/$(3).log $(5) > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(HANDOFF)/$(1)/logs/$(3).log | tail -5; echo "$(1): $(3) failed" >&2; exit 1; }; \
seconds=$$(( $$(date +%s) - start )); \
sed -i "/^$(3) /d" $(HANDOFF)/$(1)/runtimes.txt 2>/dev/null; \
echo "$(3) $$seconds s" >> $(HANDOFF)/$(1)/runtimes.txt; \
echo "$(1) $(3): $$seconds s"
endef

# $(call handoff_level,LEVEL,MODULE)
define handoff_level
HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(2).gds $(HANDOFF)/$(1)/$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib $(HANDOFF)/$(1)/$(2)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2)_physical.v $(HANDOFF)/$(1)/$(2)_spares.rpt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(mode)_$(corner).sdc))

# the spare cells of the routed level: name, cell and place of each
$(HANDOFF)/$(1)/$(2)_spares.rpt: $(HANDOFF_SPARES_$(1))
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# layout as the finish stage streams it
$(HANDOFF)/$(1)/stamps/gds.sha256: FORCE $(HANDOFF_GDS_$(1))
	$$(call handoff_stamp,$$@)

$(HANDOFF)/$(1)/$(2).gds: $(HANDOFF)/$(1)/stamps/gds.sha256
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_GDS_$(1)) $$@

# parasitics, one corner a session
$(HANDOFF)/$(1)/stamps/spef.sha256: FORCE $(HANDOFF_DB_$(1)) $(HANDOFF_SCRIPTS) flow/common/handoff_views.tcl \
  $(HANDOFF_BLOCKS_$(1))
	$$(call handoff_stamp,$$@,$$(HANDOFF_STAMP_WORDS))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).spef) &: $(HANDOFF)/$(1)/stamps/spef.sha256
	@mkdir -p $(HANDOFF)/$(1)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_session,$(1),$(2),spef_$$$$corner,HANDOFF_VIEW=spef VIEW_CORNER=$$$$corner,flow/common/handoff_views.tcl); \
	done

# netlists with and without the physical cells
$(HANDOFF)/$(1)/stamps/netlist.sha256: FORCE $(HANDOFF_DB_$(1)) $(HANDOFF_SCRIPTS) flow/common/handoff_views.tcl \
  $(HANDOFF_BLOCKS_$(1))
	$$(call handoff_stamp,$$@,$$(HANDOFF_STAMP_WORDS))

$(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2)_physical.v &: $(HANDOFF)/$(1)/stamps/netlist.sha256
	@mkdir -p $(HANDOFF)/$(1)/logs
	@$$(call handoff_session,$(1),$(2),netlist,HANDOFF_VIEW=netlist VIEW_CORNER=typical,flow/common/handoff_views.tcl)

# constraints as sign-off reads them, a mode and a corner a session
$(HANDOFF)/$(1)/stamps/sdc.sha256: FORCE $(HANDOFF_DB_$(1)) $(HANDOFF_SDC_$(1)) $(HANDOFF_SDC_HELPER) $(HANDOFF_SCRIPTS) \
  flow/common/handoff_views.tcl $(HANDOFF_BLOCKS_$(1))
	$$(call handoff_stamp,$$@,$$(HANDOFF_STAMP_WORDS))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(mode)_$(corner).sdc)) &: \
  $(HANDOFF)/$(1)/stamps/sdc.sha256
	@mkdir -p $(HANDOFF)/$(1)/logs
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_session,$(1),$(2),sdc_$$$${mode}_$$$$corner,HANDOFF_VIEW=sdc VIEW_MODE=$$$$mode VIEW_CORNER=$$$$corner,flow/common/handoff_views.tcl); \
	done; done

# every file with its size and checksum, and the database it came from
$(HANDOFF)/$(1)/stamps/manifest.sha256: FORCE $$(HANDOFF_FILES_$(1)) $(HANDOFF_DB_$(1))
	$$(call handoff_stamp,$$@)

$(HANDOFF)/$(1)/manifest.txt: $(HANDOFF)/$(1)/stamps/manifest.sha256
	@{ echo "$(1) views from $(HANDOFF_DB_$(1)), checkout $$$$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  sha256sum $(HANDOFF_DB_$(1)); \
	  for file in $$(HANDOFF_FILES_$(1)); do printf '%12d  %s\n' $$$$(stat -c %s $$$$file) $$$$(basename $$$$file); done; \
	  cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$(HANDOFF_FILES_$(1))); } > $$@.new
	@mv $$@.new $$@
	@echo "hand-off views of $(1) in $(HANDOFF)/$(1)"
endef

# The top's abstract and timing views, a corner a session, from the SDC
# without driving cells. The abstract comes with the slow corner.
# The script names the views after the database's module and checks nothing
# else, so the rule checks that the wanted files were written.
# $(call handoff_routed_views,LEVEL,MODULE)
define handoff_routed_views
HANDOFF_TIMING_$(1) := $(HANDOFF)/$(1)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib)

$(HANDOFF)/$(1)/stamps/timing.sha256: FORCE $(HANDOFF_DB_$(1)) $(HANDOFF_SDC_$(1)) $(HANDOFF_SDC_HELPER) $(HANDOFF_SCRIPTS) \
  flow/common/routed_views.tcl $(HANDOFF_BLOCKS_$(1))
	$$(call handoff_stamp,$$@,$$(HANDOFF_STAMP_WORDS))

$$(HANDOFF_TIMING_$(1)) &: $(HANDOFF)/$(1)/stamps/timing.sha256
	@mkdir -p $(HANDOFF)/$(1)/logs
	@rm -f $$(HANDOFF_TIMING_$(1))
	@for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_session,$(1),$(2),liberty_$$$$corner,VIEW_CORNER=$$$$corner LEVEL_SETUP=flow/common/handoff_setup.tcl,flow/common/routed_views.tcl); \
	done
	@for file in $$(HANDOFF_TIMING_$(1)); do \
	  test -s $$$$file || { echo "$(1): no $$$$file written" >&2; exit 1; }; \
	done
endef

# Pin order of the top for its neighbours, checked against the pin plan
# $(call handoff_pin_order,LEVEL)
define handoff_pin_order
$(HANDOFF)/$(1)/stamps/pin_order.sha256: FORCE $(HANDOFF_DB_$(1)) scripts/pin_order.tcl
	$$(call handoff_stamp,$$@,$$(HANDOFF_STAMP_WORDS))

$(HANDOFF)/$(1)/pin_order.txt: $(HANDOFF)/$(1)/stamps/pin_order.sha256
	@mkdir -p $(HANDOFF)/$(1)/logs
	@PIN_DB=$(HANDOFF_DB_$(1)) PIN_LEVEL=$(1) PIN_ORDER=$$@.new $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit \
	  -log $(HANDOFF)/$(1)/logs/pin_order.log scripts/pin_order.tcl > /dev/null 2>&1 \
	  || { rm -f $$@.new; grep -E "^FAIL|ERROR|Error" $(HANDOFF)/$(1)/logs/pin_order.log | head -20; \
	       echo "pin order of $(1): check failed" >&2; exit 1; }
	@mv $$@.new $$@
	@grep -h '^PASS' $(HANDOFF)/$(1)/logs/pin_order.log
endef

$(eval $(call handoff_level,urr_slice,urr_slice))
$(eval $(call handoff_level,urr_top,urr_top))
$(eval $(call handoff_routed_views,urr_top,urr_top))
$(eval $(call handoff_pin_order,urr_top))
$(eval $(call handoff_level,urr_top4,urr_top4))
$(eval $(call handoff_routed_views,urr_top4,urr_top4))
$(eval $(call handoff_pin_order,urr_top4))

# The slice's abstract and timing views are those that the top is built
# from, so they are copied, not written again.
$(HANDOFF)/urr_slice/stamps/timing.sha256: FORCE $(HANDOFF_SLICE_VIEWS)
	$(call handoff_stamp,$@)

$(HANDOFF)/urr_slice/urr_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/urr_slice/urr_slice_$(corner).lib) &: \
  $(HANDOFF)/urr_slice/stamps/timing.sha256
	@mkdir -p $(HANDOFF)/urr_slice
	cp $(HANDOFF_SLICE_VIEWS) $(HANDOFF)/urr_slice/

# A new release must leave the pins where they were, so its pin order is
# compared with the committed one.
HANDOFF_PIN_ORDER_REFERENCE := doc/pin_order.txt

.PHONY: handoff pin-order pin-order-check
pin-order: $(HANDOFF)/urr_top/pin_order.txt
handoff: $(HANDOFF)/urr_slice/manifest.txt $(HANDOFF)/urr_top/manifest.txt pin-order

pin-order-check: $(HANDOFF)/urr_top/pin_order.txt
	@diff $(HANDOFF_PIN_ORDER_REFERENCE) $< > $(HANDOFF)/urr_top/pin_order.diff \
	  || { head -20 $(HANDOFF)/urr_top/pin_order.diff; \
	       echo "pin order of urr_top differs from $(HANDOFF_PIN_ORDER_REFERENCE)" >&2; exit 1; }
	@echo "PASS pin order of urr_top equals $(HANDOFF_PIN_ORDER_REFERENCE)"

# Four-slice derivative
# Its pin plan was derived from the eight-slice top's and lists the signal
# pins alone, so the routed pin order is compared with it above its supply
# pins, whose straps follow the layout. Comments and blank lines are left out.
HANDOFF_PIN_ORDER_REFERENCE_urr_top4 := doc/pin_order_top4.txt

# $(call handoff_signal_pins,PIN ORDER,OUTPUT,SUPPLY LINE NEEDED)
define handoff_signal_pins
	@awk -v needed=$(3) '/^supply pins/ { found = 1; exit } !/^#/ && NF { print } END { exit needed && !found }' \
	  $(1) > $(2) || { echo "no supply pins line in $(1), so its signal pins cannot be told apart" >&2; exit 1; }
	@grep -q '^ *[0-9][0-9]*  ' $(2) || { echo "no signal pins in $(1)" >&2; exit 1; }
endef

.PHONY: handoff-top4 pin-order-top4 pin-order-check-top4
pin-order-top4: $(HANDOFF)/urr_top4/pin_order.txt
handoff-top4: $(HANDOFF)/urr_top4/manifest.txt pin-order-top4

pin-order-check-top4: $(HANDOFF)/urr_top4/pin_order.txt $(HANDOFF_PIN_ORDER_REFERENCE_urr_top4)
	$(call handoff_signal_pins,$(HANDOFF_PIN_ORDER_REFERENCE_urr_top4),$(HANDOFF)/urr_top4/pin_order_plan.txt,0)
	$(call handoff_signal_pins,$<,$(HANDOFF)/urr_top4/pin_order_signals.txt,1)
	@diff $(HANDOFF)/urr_top4/pin_order_plan.txt $(HANDOFF)/urr_top4/pin_order_signals.txt > $(HANDOFF)/urr_top4/pin_order.diff \
	  || { head -20 $(HANDOFF)/urr_top4/pin_order.diff; \
	       echo "signal pins of urr_top4 differ from $(HANDOFF_PIN_ORDER_REFERENCE_urr_top4)" >&2; exit 1; }
	@echo "PASS signal pins of urr_top4 equal $(HANDOFF_PIN_ORDER_REFERENCE_urr_top4), $$(grep -c '^ *[0-9][0-9]*  ' $(HANDOFF)/urr_top4/pin_order_signals.txt) pins"
