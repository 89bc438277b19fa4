# Synthesis (gatesyn) and equivalence (eqcheck) of both levels and of the
# four-slice derivative

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
GATESYN_VERSION := $(shell $(GATESYN) --version 2>&1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>&1)

# sources
COMMON_RTL := rtl/common/urr_pkg.sv $(filter-out rtl/common/urr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
# The slice has no reset synchronizer of its own.
SLICE_RTL := $(filter-out rtl/common/urr_reset_sync.sv,$(COMMON_RTL)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(COMMON_RTL) rtl/slice/urr_slice.sv $(sort $(wildcard rtl/top/*.sv))

# per level: sources, constraints, reset inputs, black boxes and clocks
urr_slice_RTL = $(SLICE_RTL)
urr_slice_SDC := constraints/urr_slice.sdc
urr_slice_RESETS := rst_n
urr_slice_BOXES :=
urr_slice_CLOCKS := 'core_clk'
urr_slice_EQCHECK_KEYS :=

urr_top_RTL = $(TOP_RTL)
urr_top_SDC := constraints/urr_top.sdc
urr_top_RESETS := core_rst_n mgmt_rst_n
urr_top_BOXES := urr_slice
urr_top_CLOCKS := 'core_clk', 'mgmt_clk'
# With two clocks the pulse guard must be off, so the crossings are left to
# the sign-off crossings check.
urr_top_EQCHECK_KEYS := control_rule: off

# The derivative is a wrapper around the same RTL.
urr_top4_RTL = $(TOP_RTL) rtl/top4/urr_top4.sv
urr_top4_SDC := constraints/urr_top.sdc
urr_top4_RESETS := $(urr_top_RESETS)
urr_top4_BOXES := $(urr_top_BOXES)
urr_top4_CLOCKS := $(urr_top_CLOCKS)
urr_top4_EQCHECK_KEYS := $(urr_top_EQCHECK_KEYS)

SYNTH_INPUTS = tools/synth.tcl $($(1)_SDC) $($(1)_RTL)
EQCHECK_INPUTS = tools/eqcheck/job.yaml.in build/$(1)/synth/$(1).v $($(1)_RTL)

# Content stamps: a stage depends on the stamp of its inputs, and the stamp
# is rewritten only when their content or the tool changes, never for a date.
# $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(subst ',,$(3))'; sha256sum $(2); } > $(1).$$$$.new; \
	  if cmp -s $(1).$$$$.new $(1); then rm -f $(1).$$$$.new; else mv -f $(1).$$$$.new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

LEVELS := urr_slice urr_top urr_top4

define level_rules
build/$(1)/stamps/synth.sha256: FORCE
	$$(call content_stamp,$$@,$$(call SYNTH_INPUTS,$(1)),$$(GATESYN_VERSION) $$($(1)_RESETS) / $$($(1)_BOXES))

build/$(1)/synth/$(1).v: build/$(1)/stamps/synth.sha256
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth
	@echo "synthesis of $(1)"
	@$$(GATESYN) tools/synth.tcl $(1) build/$(1)/synth $$($(1)_SDC) "$$($(1)_RESETS)" "$$($(1)_BOXES)" $$($(1)_RTL) \
	  > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|FLOW-044" build/$(1)/synth/synth.log || true
	@cat build/$(1)/synth/cells.txt

build/$(1)/stamps/eqcheck.sha256: FORCE build/$(1)/synth/$(1).v
	$$(call content_stamp,$$@,$$(call EQCHECK_INPUTS,$(1)),$$(GATESYN_VERSION) $$(EQCHECK_VERSION) $$($(1)_CLOCKS) $$($(1)_EQCHECK_KEYS))

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
build/$(1)/eqcheck/PASS: build/$(1)/stamps/eqcheck.sha256
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in
	@echo "reference of $(1)"
	@$$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(shell cat build/$(1)/synth/libraries.txt)) \
	  $$(addprefix --blackbox ,$$($(1)_BOXES)) -o build/$(1)/eqcheck/in/ref.v \
	  --findings build/$(1)/eqcheck/in/ref.findings $$($(1)_RTL) > build/$(1)/eqcheck/ref.log 2>&1 \
	  || { tail -20 build/$(1)/eqcheck/ref.log; exit 1; }
	cp build/$(1)/synth/$(1).v build/$(1)/eqcheck/in/
	cp -r build/$(1)/synth/stages build/$(1)/eqcheck/in/stages
	@# The job takes golden_x: free, so an x in the reference may never be
	@# filled to suit the netlist. The top's reference holds x constants only
	@# as the default of a register's next-value multiplexer where its enable
	@# masks it (an if/else-if chain with no final else), and proves without
	@# the dont_care allowance.
	@sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBS@|$$(shell sed "s/.*/'&'/" build/$(1)/synth/libraries.txt | paste -sd, -)|" \
	    -e "s|@CLOCKS@|$$($(1)_CLOCKS)|" \
	    -e "s|@EXTRA@|$$($(1)_EQCHECK_KEYS)|" \
	    tools/eqcheck/job.yaml.in > build/$(1)/eqcheck/job.yaml
	@grep -E '^(x|undriven|full_case|parallel_case) ' build/$(1)/eqcheck/in/ref.findings \
	  | sed 's/^/reference finding, compared with golden_x: free: /' || true
	@echo "equivalence of $(1)"
	@cd "$$$$(realpath build/$(1)/eqcheck)" && $$(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -3 run.log; \
	  if [ $$$$status -ne 0 ]; then echo "$(1): eqcheck exit $$$$status, not proved equal" >&2; exit 1; fi
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: synth-slice synth-top synth eqcheck-slice eqcheck-top eqcheck equivalence synth-top4 eqcheck-top4
synth-slice: build/urr_slice/synth/urr_slice.v
synth-top: build/urr_top/synth/urr_top.v
synth-top4: build/urr_top4/synth/urr_top4.v
eqcheck-top4: build/urr_top4/eqcheck/PASS
synth: synth-slice synth-top
eqcheck-slice: build/urr_slice/eqcheck/PASS
eqcheck-top: build/urr_top/eqcheck/PASS
eqcheck: eqcheck-slice eqcheck-top
equivalence: eqcheck
