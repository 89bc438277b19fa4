# The routed slack gate on small figure files, with no item pending

ROUTED_CASES := tests/cases/routed_figures
ROUTED_CASE_LOGS := build/routed_figures_cases

# $(call routed_gate_fails,CASE,FAIL_LINE)
# The gate must end with exit 1 and one FAIL line, the one expected.
define routed_gate_fails
	@python3 scripts/routed_figures.py $(ROUTED_CASES)/pending urr_slice=$(ROUTED_CASES)/$(1).txt > $(ROUTED_CASE_LOGS)/$(1).log 2>&1; \
	  status=$$?; cat $(ROUTED_CASE_LOGS)/$(1).log; \
	  if [ $$status -ne 1 ]; then echo "the gate gave exit $$status on $(1), not 1"; exit 1; fi; \
	  if [ "$$(grep -c '^FAIL' $(ROUTED_CASE_LOGS)/$(1).log)" -ne 1 ] || ! grep -q '^$(2)' $(ROUTED_CASE_LOGS)/$(1).log; then \
	    echo "the gate failed $(1) for another reason"; exit 1; fi
	@echo "the gate fails on $(1)"
endef

.PHONY: routed-figures-bad
routed-figures-bad:
	@mkdir -p $(ROUTED_CASE_LOGS)
	@python3 scripts/routed_figures.py $(ROUTED_CASES)/pending urr_slice=$(ROUTED_CASES)/clean.txt > $(ROUTED_CASE_LOGS)/clean.log 2>&1 \
	  || { cat $(ROUTED_CASE_LOGS)/clean.log; echo "the gate failed on clean figures"; exit 1; }
	@echo "the gate passes clean figures"
	$(call routed_gate_fails,shift_hold,FAIL urr_slice: routed shift hold -1.4 at fast)
	$(call routed_gate_fails,no_shift,FAIL urr_slice: no shift figures)
