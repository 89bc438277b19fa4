# housefly-urr build: synthesis, equivalence and layout of urr_slice and urr_top

SHELL := /bin/bash
.DEFAULT_GOAL := all
export FLOW_HOME ?= /opt/orfs/flow

# Layout steps. Their rules come from the layout include, which lists the
# steps that it fills in LAYOUT_STEPS_DONE and adds their prerequisites.
LAYOUT_STEPS := floorplan place cts route finish views
LAYOUT_STEPS_DONE :=

include $(sort $(wildcard tools/*.mk))
-include tb/tb.mk
include protocol/model.mk
include tests/mutant_proofs/proofs.mk
include tests/reset_release/reset_release.mk
include scripts/spares.mk
include scripts/routed_figures.mk

.PHONY: all $(LAYOUT_STEPS)
all: synth equivalence $(LAYOUT_STEPS_DONE)

$(LAYOUT_STEPS):
	@if [ -z "$(filter $@,$(LAYOUT_STEPS_DONE))" ]; then \
	  echo "make $@: no rules for this layout step are included yet" >&2; exit 1; fi

# landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# full sign-off of both levels and the own measurements, outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
