# Not included by the Makefile. With these rules, commit 3c2fb5c rebuilds
# release 2.1; there they stand as eco/eco.mk.

# A functional ECO's sources: the patches in eco/ applied to a copy of the
# frozen ones. Release 1.1's patches are at its commit.

ECO := urr_top_eco
ECO_SRC := build/$(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tests/*.sv tests/*/*.sv))

# The copy is made again when a patch or a frozen source changes content.
build/$(ECO)/stamps/src.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_PATCHES) $(ECO_FROZEN_SOURCES) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "inputs changed: $@"; fi

$(ECO_SRC)/applied: build/$(ECO)/stamps/src.sha256
	@[ -n "$(ECO_PATCHES)" ] || { echo "no patch in eco/: there is no ECO to make" >&2; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply" >&2; exit 1; }; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# The ECO's design file for sign-off: the RTL and bench of the patched copy,
# and the bench runs with the checks that the patch's contract adds
ECO_BENCH_PLUSARGS := +reset_contract

build/$(ECO)/design.json: design.json $(ECO_SRC)/applied scripts/eco_design.py
	python3 scripts/eco_design.py --design design.json --source $(ECO_SRC) \
	  --plusargs "$(ECO_BENCH_PLUSARGS)" --out $@

# Layers on which the metal-only ECO's changed nets differ from the start
.PHONY: eco-layers
eco-layers: $(SPARE_ECO_PNR)/6_finish.odb
	python3 scripts/eco_layers.py --start $(SPARE_ECO_START:.odb=.def) --final $(SPARE_ECO_PNR)/6_finish.def \
	  --mapping $(SPARE_ECO_PNR)/spare_mapping.txt > $(SPARE_ECO_PNR)/layers.txt
	@cat $(SPARE_ECO_PNR)/layers.txt

# Release 3.0's design file: the four-slice derivative on 2.1's RTL, with the
# same contract checks in every bench run
build/urr_top4/design.json: designs/urr_top4.json $(ECO_SRC)/applied scripts/eco_design.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_design.py --design designs/urr_top4.json --source $(ECO_SRC) \
	  --plusargs "$(ECO_BENCH_PLUSARGS)" --out $@

.PHONY: design-top4
design-top4: build/urr_top4/design.json

# The released slice at the derivative's activity: the slice's design file
# with urr_top4's bench
build/urr_slice_top4/design.json: designs/urr_slice_top4.json $(ECO_SRC)/applied scripts/eco_design.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_design.py --design designs/urr_slice_top4.json --source $(ECO_SRC) \
	  --plusargs "$(ECO_BENCH_PLUSARGS)" --out $@

.PHONY: design-slice-top4
design-slice-top4: build/urr_slice_top4/design.json
