# Proof behind the multicycle path from the core reset synchronizer: its rise
# may arrive up to three cycles late at the reset pipelines and the regions'
# registers without changing any of them. With a stretch of 2 cycles the
# proof must find a counterexample.

RESET_RELEASE_DIR := build/reset_release
RESET_RELEASE_SBY := tests/reset_release/reset_release.sby
RESET_RELEASE_INPUTS := $(RESET_RELEASE_SBY) tests/reset_release/reset_release_check.sv \
  rtl/common/urr_reset_sync.sv rtl/top/urr_core_reset.sv rtl/top/urr_reset_pipe.sv

$(RESET_RELEASE_DIR)/%/status: $(RESET_RELEASE_INPUTS)
	@mkdir -p $(RESET_RELEASE_DIR)
	rm -rf $(RESET_RELEASE_DIR)/$*
	-timeout 600 sby -f -d $(RESET_RELEASE_DIR)/$* $(RESET_RELEASE_SBY) $* > $(RESET_RELEASE_DIR)/$*.log 2>&1
	@test -f $@ || { tail -5 $(RESET_RELEASE_DIR)/$*.log; echo "sby wrote no status for $*" >&2; exit 1; }

.PHONY: reset-release-proof
reset-release-proof: $(RESET_RELEASE_DIR)/released/status $(RESET_RELEASE_DIR)/short_stretch/status
	@failed=0; \
	if grep -q '^PASS' $(RESET_RELEASE_DIR)/released/status && grep -q 'successful proof by k-induction' $(RESET_RELEASE_DIR)/released.log; then \
	  echo "proved: a rise of the core reset synchronizer up to three cycles late changes no register"; \
	else \
	  echo "NOT PROVED: $$(cat $(RESET_RELEASE_DIR)/released/status)"; failed=1; \
	fi; \
	if grep -q '^FAIL' $(RESET_RELEASE_DIR)/short_stretch/status && grep -q 'Assert failed in reset_release_check' $(RESET_RELEASE_DIR)/short_stretch.log; then \
	  echo "with a stretch of 2 cycles the proof finds a counterexample, as it must"; \
	else \
	  echo "THE PROOF DID NOT FAIL with a stretch of 2 cycles: $$(cat $(RESET_RELEASE_DIR)/short_stretch/status)"; failed=1; \
	fi; \
	exit $$failed
