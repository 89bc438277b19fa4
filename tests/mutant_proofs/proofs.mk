# Formal proofs that the surviving mutants of the slice change no output
#
# make -f tests/mutant_proofs/proofs.mk (or make mutant-proofs) from the root

MUTANT_PROOFS_DIR := build/mutant_proofs
MUTANT_PROOFS_SRC := tests/mutant_proofs
MUTANT_PROOFS_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
MUTANT_PROOFS_MODELS := $(wildcard $(MUTANT_PROOFS_SRC)/models/*.v)

# wall-clock bound of each model-checker run, in seconds
MUTANT_PROOFS_SECONDS ?= 300

# slice miters and their expected verdicts (19 is the known-bad case)
MUTANT_PROOFS_SLICE := 3 14 17 19
MUTANT_PROOFS_EXPECT_3 := proved
MUTANT_PROOFS_EXPECT_14 := proved
MUTANT_PROOFS_EXPECT_17 := proved
MUTANT_PROOFS_EXPECT_19 := counterexample

MUTANT_PROOFS_NAMES := $(foreach mutant,$(MUTANT_PROOFS_SLICE),slice_$(mutant)) lane_94 lane_94_bad
MUTANT_PROOFS_RESULTS := $(foreach name,$(MUTANT_PROOFS_NAMES),$(MUTANT_PROOFS_DIR)/$(name).result)

.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_PROOFS_RESULTS) $(MUTANT_PROOFS_RESULTS:.result=.aig)
	@echo "mutant proofs (cycles counted from a zero start):"
	@cat $(MUTANT_PROOFS_RESULTS)

$(MUTANT_PROOFS_DIR)/slice_%.aig: $(MUTANT_PROOFS_SRC)/miter.tcl $(MUTANT_PROOFS_MODELS) $(MUTANT_PROOFS_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@:.aig=.yosys.log) -c $(MUTANT_PROOFS_SRC)/miter.tcl -- $* $@ > /dev/null 2>&1 \
	  || { grep ERROR $(@:.aig=.yosys.log); exit 1; }

$(MUTANT_PROOFS_DIR)/slice_%.result: $(MUTANT_PROOFS_DIR)/slice_%.aig $(MUTANT_PROOFS_SRC)/check.tcl
	tclsh $(MUTANT_PROOFS_SRC)/check.tcl pdr $(MUTANT_PROOFS_EXPECT_$*) $< $@ $(MUTANT_PROOFS_SECONDS)

# Mutant 94 is proved on a pair of lanes. The bad case adds the partner's
# word in the extra merge, which the slice never does.
$(MUTANT_PROOFS_DIR)/lane_94.aig: MUTANT_PROOFS_ZERO_PARTNER := 1
$(MUTANT_PROOFS_DIR)/lane_94_bad.aig: MUTANT_PROOFS_ZERO_PARTNER := 0

$(MUTANT_PROOFS_DIR)/lane_94.aig $(MUTANT_PROOFS_DIR)/lane_94_bad.aig: \
    $(MUTANT_PROOFS_SRC)/lane_miter.tcl $(MUTANT_PROOFS_SRC)/lane_merge_miter.sv $(MUTANT_PROOFS_MODELS) $(MUTANT_PROOFS_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@:.aig=.yosys.log) -c $(MUTANT_PROOFS_SRC)/lane_miter.tcl -- $(MUTANT_PROOFS_ZERO_PARTNER) $@ > /dev/null 2>&1 \
	  || { grep ERROR $(@:.aig=.yosys.log); exit 1; }

$(MUTANT_PROOFS_DIR)/lane_94.result: $(MUTANT_PROOFS_DIR)/lane_94.aig $(MUTANT_PROOFS_SRC)/check.tcl
	tclsh $(MUTANT_PROOFS_SRC)/check.tcl induction proved $< $@ $(MUTANT_PROOFS_SECONDS)

$(MUTANT_PROOFS_DIR)/lane_94_bad.result: $(MUTANT_PROOFS_DIR)/lane_94_bad.aig $(MUTANT_PROOFS_SRC)/check.tcl
	tclsh $(MUTANT_PROOFS_SRC)/check.tcl induction counterexample $< $@ $(MUTANT_PROOFS_SECONDS)
