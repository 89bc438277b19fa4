# Measurements of the routed levels, which laypnr runs from the project's own scripts

MEASURE := build/measure
MEASURE_THREADS := 4
MEASURE_CORNERS := slow fast typical
MEASURE_MODES := func shift
MEASURE_SLICE_DB ?= build/pnr/urr_slice/6_finish.odb
MEASURE_TOP_DB ?= build/pnr/urr_top/6_finish.odb
MEASURE_TOP4_DB ?= build/pnr/urr_top4/6_finish.odb
MEASURE_SCRIPTS := scripts/flat_design.tcl flow/common/platform.tcl tools/timing_model.tcl
# slice constraints whose port budgets the clock table checks
MEASURE_SLICE_SDC ?= constraints/urr_slice.sdc

# Module of each level
MEASURE_DESIGN_urr_slice := urr_slice
MEASURE_DESIGN_urr_top := urr_top
MEASURE_DESIGN_urr_top4 := urr_top4

# The four-slice derivative wraps the top in u_top and takes the top's
# constraints.
MEASURE_SETTINGS_urr_top4 := SLICE_COUNT=4 INSTANCE_PREFIX=u_top. MEASURE_SDC=constraints/urr_top.sdc

# Netlist and parasitics of a level, one corner a session. The stamp names
# the database, so that pointing at another one extracts again, even an
# older file.
# $(call measure_extraction,LEVEL,DATABASE)
define measure_extraction
$(MEASURE)/$(1)/extracted/source.txt: FORCE $(2)
	@mkdir -p $$(dir $$@)
	@stat -c '%n %s %Y' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

MEASURE_EXTRACTED_$(1) := $(MEASURE)/$(1)/extracted/$(MEASURE_DESIGN_$(1)).v \
  $(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/$(1)/extracted/$(MEASURE_DESIGN_$(1))_$(corner).spef)

$$(MEASURE_EXTRACTED_$(1)) &: $(MEASURE)/$(1)/extracted/source.txt scripts/write_parasitics.tcl flow/common/closing.tcl
	@mkdir -p $(MEASURE)/$(1)/extracted
	@echo "parasitics of $(1) from $(2)"
	@for corner in $(MEASURE_CORNERS); do \
	  MEASURE_LEVEL=$(1) MEASURE_DESIGN=$(MEASURE_DESIGN_$(1)) MEASURE_DB=$(2) CORNER=$$$$corner OUT_DIR=$(MEASURE)/$(1)/extracted \
	    $$(LAYPNR) -threads $(MEASURE_THREADS) -no_splash -exit scripts/write_parasitics.tcl \
	    > $(MEASURE)/$(1)/extracted/$$$$corner.log 2>&1 \
	    || { tail -5 $(MEASURE)/$(1)/extracted/$$$$corner.log; rm -f $$(MEASURE_EXTRACTED_$(1)); exit 1; }; \
	done
endef

$(eval $(call measure_extraction,urr_slice,$(MEASURE_SLICE_DB)))
$(eval $(call measure_extraction,urr_top,$(MEASURE_TOP_DB)))
$(eval $(call measure_extraction,urr_top4,$(MEASURE_TOP4_DB)))

MEASURE_SLICE_EXTRACTED := $(MEASURE_EXTRACTED_urr_slice)
MEASURE_TOP_EXTRACTED := $(MEASURE_EXTRACTED_urr_top)

# One session a check, each with its report and log in build/measure/LEVEL/.
# Every check runs, and the target fails after the last if any failed.
# $(call measure_check,LEVEL,NAME,SCRIPT,VARIABLES)
define measure_check
rm -f $(MEASURE)/$(1)/$(2).rpt; \
if env MEASURE_LEVEL=$(1) MEASURE_DESIGN=$(MEASURE_DESIGN_$(1)) \
  SLICE_EXTRACTED=$(MEASURE)/urr_slice/extracted TOP_EXTRACTED=$(MEASURE)/$(1)/extracted \
  REPORT=$(MEASURE)/$(1)/$(2).rpt $(MEASURE_SETTINGS_$(1)) $(4) $(LAYPNR) -threads $(MEASURE_THREADS) -no_splash -exit scripts/$(3).tcl \
  > $(MEASURE)/$(1)/$(2).log 2>&1; then echo "PASS $(2)"; \
else echo "FAIL $(2): $$(grep -h -E '^FAIL|Error' $(MEASURE)/$(1)/$(2).log | head -3 | tr '\n' ' ')"; fi \
  | tee -a $(MEASURE)/$(1)/summary.txt;
endef

# $(call measure_level,LEVEL,DATABASE)
define measure_level
	@mkdir -p $(MEASURE)/$(1)
	@rm -f $(MEASURE)/$(1)/summary.txt
	@$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call measure_check,$(1),timing_$(mode)_$(corner),flat_timing,MODE=$(mode) CORNER=$(corner)))) true
	@$(call measure_check,$(1),clock_table,clock_table,SLICE_SDC=$(MEASURE_SLICE_SDC)) true
	@$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call measure_check,$(1),clock_slew_$(mode)_$(corner),clock_slew,MODE=$(mode) CORNER=$(corner)))) true
	@$(call measure_check,$(1),utilization,utilization,MEASURE_DB=$(2)) true
	@$(call measure_check,$(1),cell_shares,cell_shares,MEASURE_DB=$(2)) true
	@! grep -q '^FAIL' $(MEASURE)/$(1)/summary.txt || { echo "$(1): measurements failed, see $(MEASURE)/$(1)/" >&2; exit 1; }
endef

.PHONY: measure-slice measure-top measure-top4 measure
measure-slice: $(MEASURE_SLICE_EXTRACTED) $(MEASURE_SLICE_DB) $(MEASURE_SCRIPTS)
	$(call measure_level,urr_slice,$(MEASURE_SLICE_DB))

measure-top: $(MEASURE_SLICE_EXTRACTED) $(MEASURE_TOP_EXTRACTED) $(MEASURE_TOP_DB) $(MEASURE_SCRIPTS)
	$(call measure_level,urr_top,$(MEASURE_TOP_DB))

measure-top4: $(MEASURE_SLICE_EXTRACTED) $(MEASURE_EXTRACTED_urr_top4) $(MEASURE_TOP4_DB) $(MEASURE_SCRIPTS)
	$(call measure_level,urr_top4,$(MEASURE_TOP4_DB))

measure: measure-slice measure-top
