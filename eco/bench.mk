# Release 1.1 testbench: the patched bench and the sequence-number tests on the patched sources

# Names of tb/tb.mk are reused here (TB_CELLS, TB_PERIOD, tb_plusargs,
# tb_timed, tb_verdict, FORCE). eco/eco.mk is read after this file, so its
# variables are not used in rule lines.
ECO_DESIGN := designs/urr_top_eco1.json
ECO_APPLIED := build/urr_top_eco1/src/applied
ECO_TESTS := build/urr_top_eco1/src/tests
ECO_TB_BUILD := build/urr_top_eco1/tb
ECO_WRAP_BUILD := build/urr_top_eco1/wrap
ECO_CHANGE_BUILD := build/urr_top_eco1/sees_change

ECO_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['bench']['files']))")
ECO_RUNS := $(shell python3 -c "import json; print(' '.join(r.replace('+', '').replace(' ', ',') for r in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")
ECO_RELEASE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

ECO_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module urr_tb -o urr_tb -j 4

.PHONY: eco-bench eco-bench-sees-change eco-wrap eco-wrap-bad-counter eco-reset-x

# file lists: the patched RTL, and release 1.0's
$(ECO_TB_BUILD)/files.f: $(ECO_DESIGN) $(ECO_APPLIED) $(wildcard macros/*.sv)
	@mkdir -p $(dir $@)
	printf '%s\n' $(ECO_RTL) $(wildcard macros/*.sv) $(TB_CELLS) > $@

$(ECO_CHANGE_BUILD)/files.f: design.json $(wildcard macros/*.sv)
	@mkdir -p $(dir $@)
	printf '%s\n' $(ECO_RELEASE_RTL) $(wildcard macros/*.sv) $(TB_CELLS) > $@

# patched bench in Verilator, on the patched RTL and on release 1.0's
$(ECO_TB_BUILD)/verilator/urr_tb: $(ECO_TB_BUILD)/files.f $(ECO_APPLIED)
	@mkdir -p $(dir $@)
	$(ECO_VERILATOR) -Mdir $(dir $@) -f $< $(ECO_BENCH) > $(dir $@)build.log 2>&1 \
	  || (tail -n 20 $(dir $@)build.log; exit 1)

$(ECO_CHANGE_BUILD)/verilator/urr_tb: $(ECO_CHANGE_BUILD)/files.f $(ECO_APPLIED) $(ECO_RELEASE_RTL)
	@mkdir -p $(dir $@)
	$(ECO_VERILATOR) -Mdir $(dir $@) -f $< $(ECO_BENCH) > $(dir $@)build.log 2>&1 \
	  || (tail -n 20 $(dir $@)build.log; exit 1)

$(ECO_TB_BUILD)/verilator/run.%.log: $(ECO_TB_BUILD)/verilator/urr_tb FORCE
	$(call tb_timed,$@,$< $(call tb_plusargs,$*))

$(ECO_CHANGE_BUILD)/verilator/run.%.log: $(ECO_CHANGE_BUILD)/verilator/urr_tb FORCE
	$(call tb_timed,$@,$< $(call tb_plusargs,$*))

eco-bench: $(foreach run,$(ECO_RUNS),$(ECO_TB_BUILD)/verilator/run.$(run).log)
	$(call tb_verdict,$^,BENCH PASS)

# Every run on release 1.0 must fail, and every error that it shows must be
# about the sequence number, so that a fault elsewhere in the bench cannot
# pass for the change.
eco-bench-sees-change: eco-bench $(foreach run,$(ECO_RUNS),$(ECO_CHANGE_BUILD)/verilator/run.$(run).log)
	@failed=0; \
	for log in $(filter-out eco-bench,$^); do \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -n 1); \
	  numbers=$$(grep -c 'BENCH ERROR.*record sequence number' $$log); \
	  others=$$(grep 'BENCH ERROR' $$log | grep -vc 'record sequence number\|cut record numbered'); \
	  if [ "$$last" != "BENCH PASS" ] && grep -q '^BENCH FAIL' $$log && [ $$numbers -gt 0 ] && [ $$others -eq 0 ]; then \
	    printf 'fails on 1.0  %3d sequence errors  %s\n' $$numbers $$log; \
	  else \
	    printf 'NOT SEEN      %3d sequence errors, %d others, last line "%s"  %s\n' $$numbers $$others "$$last" $$log; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "the bench passes on the patched RTL and fails on release 1.0"; fi; \
	exit $$failed

# sequence number across its wrap, in the simulator
$(ECO_WRAP_BUILD)/wrap.log: $(ECO_TB_BUILD)/files.f $(ECO_APPLIED) FORCE
	$(call tb_timed,$@,timeout 900 $(call TB_SIM,$< $(ECO_TESTS)/eco_wrap/urr_sequence_wrap_tb.sv,urr_sequence_wrap_tb,1,+period_ns=$(TB_PERIOD)))

eco-wrap: $(ECO_WRAP_BUILD)/wrap.log
	$(call tb_verdict,$^,WRAP PASS)

# The wrap test on a counter whose top bit never sets must fail at record
# 32,768 and not before.
$(ECO_WRAP_BUILD)/bad_counter/files.f: $(ECO_TB_BUILD)/files.f
	rm -rf $(dir $@)rtl
	mkdir -p $(dir $@)rtl
	cp build/urr_top_eco1/src/rtl/top/urr_snapshot_ctrl.sv $(dir $@)rtl/
	sed -i "s/record_seq <= record_seq + 1'b1;/record_seq <= {1'b0, record_seq[14:0] + 15'd1};/" $(dir $@)rtl/urr_snapshot_ctrl.sv
	@grep -q "record_seq\[14:0\] + 15'd1" $(dir $@)rtl/urr_snapshot_ctrl.sv \
	  || { echo "the counter's line in urr_snapshot_ctrl.sv has changed: no bad counter made" >&2; exit 1; }
	sed 's|^build/urr_top_eco1/src/rtl/top/urr_snapshot_ctrl.sv$$|$(dir $@)rtl/urr_snapshot_ctrl.sv|' $< > $@
	@grep -q '^$(dir $@)rtl/urr_snapshot_ctrl.sv$$' $@ || { echo "$@ does not name the bad counter" >&2; exit 1; }

$(ECO_WRAP_BUILD)/bad_counter/wrap.log: $(ECO_WRAP_BUILD)/bad_counter/files.f $(ECO_APPLIED) FORCE
	$(call tb_timed,$@,timeout 900 $(call TB_SIM,$< $(ECO_TESTS)/eco_wrap/urr_sequence_wrap_tb.sv,urr_sequence_wrap_tb,1,+period_ns=$(TB_PERIOD)))

eco-wrap-bad-counter: $(ECO_WRAP_BUILD)/bad_counter/wrap.log
	@first=$$(grep -m 1 'WRAP ERROR' $<); \
	echo "$$first"; \
	if grep -q '^WRAP FAIL' $< && echo "$$first" | grep -q 'record 32768 carries sequence number 0, expected 32768$$'; then \
	  echo "the wrap test fails on a 15-bit counter at record 32768"; \
	else \
	  echo "the wrap test did not fail at record 32768 on a 15-bit counter: $<"; exit 1; \
	fi

# no control output unknown once the resets have acted, on the patched RTL
$(ECO_TB_BUILD)/reset_x/reset_x.log: $(ECO_TB_BUILD)/files.f $(ECO_APPLIED) FORCE
	$(call tb_timed,$@,$(call TB_SIM,$< $(ECO_TESTS)/reset_x/urr_reset_x_tb.sv,urr_reset_x_tb,1,))

eco-reset-x: $(ECO_TB_BUILD)/reset_x/reset_x.log
	$(call tb_verdict,$^,RESET-X PASS)
