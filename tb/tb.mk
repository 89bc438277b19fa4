# Testbench targets: the top-level bench in both simulators, random start states, latency and reset
# check, the record sequence number's wrap, and the slow mgmt_clk runs on release 1.1's RTL

TB_BUILD := build/tb
FLOW_HOME ?= /opt/orfs/flow
TB_PERIOD := 0.740
TB_RANDOM_SEEDS := 3 11

# The RTL and the runs come from design.json, so the bench runs what sign-off runs.
# The clock gate cell takes its function from the kit's own model.
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
         $(wildcard macros/*.sv) $(TB_CELLS)
TB_BENCH := tb/urr_model.sv tb/urr_tb.sv
TB_RUNS := $(shell python3 -c "import json; print(' '.join(r.replace('+', '').replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")

tb_comma := ,
tb_plusargs = +$(subst $(tb_comma), +,$(1)) +period_ns=$(TB_PERIOD)
tb_seed = $(patsubst seed=%,%,$(filter seed=%,$(subst $(tb_comma), ,$(1))))


# A run passes when the last line it prints, past the simulator's own closing
# lines, is the pass word and no error line came before it.
define tb_verdict
	@failed=0; total=0; \
	for log in $(1); do \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -n 1); \
	  seconds=$$(cat $${log%.log}.seconds 2>/dev/null || echo '?'); \
	  total=$$(echo "$$total + $${seconds:-0}" | bc 2>/dev/null || echo "$$total"); \
	  if [ "$$last" = "$(2)" ] && ! grep -q 'BENCH ERROR\|BENCH FAIL\|%Error\|^ERROR' $$log; then \
	    printf 'pass  %6ss  %s\n' "$$seconds" "$$log"; \
	  else \
	    printf 'FAIL  %6ss  %s: %s\n' "$$seconds" "$$log" "$$last"; failed=1; \
	  fi; \
	done; \
	echo "total $$total s"; \
	exit $$failed
endef

# timed run of one command into a log: $(call tb_timed,log,command)
define tb_timed
	@mkdir -p $(dir $(1))
	@start=$$(date +%s.%N); \
	$(2) > $(1) 2>&1; \
	echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f\n' > $(basename $(1)).seconds
endef

TB_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module urr_tb -o urr_tb -j 4

.PHONY: bench bench-verilator bench-four-state bench-random latency reset-x
.PHONY: sequence-wrap sequence-wrap-bad-counter slow-mgmt-sees-fix

bench: bench-verilator bench-four-state

$(TB_BUILD)/files.f: design.json $(wildcard macros/*.sv)
	@mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_RTL) > $@

# Verilator, as sign-off builds it
$(TB_BUILD)/verilator/urr_tb: $(TB_BUILD)/files.f $(TB_BENCH) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	@mkdir -p $(TB_BUILD)/verilator
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/verilator -f $(TB_BUILD)/files.f $(TB_BENCH) \
	  > $(TB_BUILD)/verilator/build.log 2>&1 || (tail -n 20 $(TB_BUILD)/verilator/build.log; exit 1)

$(TB_BUILD)/verilator/run.%.log: $(TB_BUILD)/verilator/urr_tb FORCE
	$(call tb_timed,$@,$< $(call tb_plusargs,$*))

bench-verilator: $(foreach run,$(TB_RUNS),$(TB_BUILD)/verilator/run.$(run).log)
	$(call tb_verdict,$^,BENCH PASS)

# the simulator, four-state
$(TB_BUILD)/sim/run.%.log: $(TB_BUILD)/files.f $(TB_BENCH) FORCE
	$(call tb_timed,$@,$(call TB_SIM,$(TB_BUILD)/files.f $(TB_BENCH),urr_tb,$(call tb_seed,$*),$(call tb_plusargs,$*)))

bench-four-state: $(foreach run,$(TB_RUNS),$(TB_BUILD)/sim/run.$(run).log)
	$(call tb_verdict,$^,BENCH PASS)

# every run from random start states of the design, and once from all ones
$(TB_BUILD)/random/%.log: $(TB_BUILD)/files.f $(TB_BENCH) FORCE
	$(call tb_timed,$@,$(call TB_SIM,$(TB_BUILD)/files.f $(TB_BENCH),urr_tb,$(call tb_seed,$(notdir $*)),\
	  $(if $(filter ones,$(subst /, ,$(dir $*))),$(TB_SIM_ONES_START),$(call TB_SIM_RANDOM_START,$(patsubst start%/,%,$(dir $*)))) \
	  $(call tb_plusargs,$(notdir $*))))

bench-random: $(foreach start,$(TB_RANDOM_SEEDS),$(foreach run,$(TB_RUNS),$(TB_BUILD)/random/start$(start)/$(run).log)) \
              $(foreach run,$(TB_RUNS),$(TB_BUILD)/random/ones/$(run).log)
	$(call tb_verdict,$^,BENCH PASS)

# cycles from an event's handshake to its writes at the farthest slice
$(TB_BUILD)/latency/latency.log: $(TB_BUILD)/files.f tests/latency/urr_latency_tb.sv FORCE
	$(call tb_timed,$@,$(call TB_SIM,$(TB_BUILD)/files.f tests/latency/urr_latency_tb.sv,urr_latency_tb,1,))

latency: $(TB_BUILD)/latency/latency.log
	$(call tb_verdict,$^,LATENCY PASS)

# no control output unknown once the resets have acted
$(TB_BUILD)/reset_x/reset_x.log: $(TB_BUILD)/files.f tests/reset_x/urr_reset_x_tb.sv FORCE
	$(call tb_timed,$@,$(call TB_SIM,$(TB_BUILD)/files.f tests/reset_x/urr_reset_x_tb.sv,urr_reset_x_tb,1,))

reset-x: $(TB_BUILD)/reset_x/reset_x.log
	$(call tb_verdict,$^,RESET-X PASS)

# record sequence number across its wrap and after a core reset, in the simulator
TB_WRAP := tests/sequence_wrap/urr_sequence_wrap_tb.sv
TB_WRAP_BUILD := $(TB_BUILD)/sequence_wrap

$(TB_WRAP_BUILD)/wrap.log: $(TB_BUILD)/files.f $(TB_WRAP) FORCE
	$(call tb_timed,$@,timeout 900 $(call TB_SIM,$< $(TB_WRAP),urr_sequence_wrap_tb,1,+period_ns=$(TB_PERIOD)))

sequence-wrap: $(TB_WRAP_BUILD)/wrap.log
	$(call tb_verdict,$^,WRAP PASS)

# The wrap test on a counter whose top bit never sets must fail at record
# 32,768 and not before.
$(TB_WRAP_BUILD)/bad_counter/files.f: $(TB_BUILD)/files.f rtl/top/urr_snapshot_ctrl.sv
	rm -rf $(dir $@)rtl
	mkdir -p $(dir $@)rtl
	cp rtl/top/urr_snapshot_ctrl.sv $(dir $@)rtl/
	sed -i "s/record_seq <= record_seq + 1'b1;/record_seq <= {1'b0, record_seq[14:0] + 15'd1};/" $(dir $@)rtl/urr_snapshot_ctrl.sv
	@grep -q "record_seq\[14:0\] + 15'd1" $(dir $@)rtl/urr_snapshot_ctrl.sv \
	  || { echo "the counter's line in urr_snapshot_ctrl.sv has changed: no bad counter made" >&2; exit 1; }
	sed 's|^rtl/top/urr_snapshot_ctrl.sv$$|$(dir $@)rtl/urr_snapshot_ctrl.sv|' $< > $@
	@grep -q '^$(dir $@)rtl/urr_snapshot_ctrl.sv$$' $@ || { echo "$@ does not name the bad counter" >&2; exit 1; }

$(TB_WRAP_BUILD)/bad_counter/wrap.log: $(TB_WRAP_BUILD)/bad_counter/files.f $(TB_WRAP) FORCE
	$(call tb_timed,$@,timeout 900 $(call TB_SIM,$< $(TB_WRAP),urr_sequence_wrap_tb,1,+period_ns=$(TB_PERIOD)))

sequence-wrap-bad-counter: $(TB_WRAP_BUILD)/bad_counter/wrap.log
	@first=$$(grep -m 1 'WRAP ERROR' $<); \
	echo "$$first"; \
	if grep -q '^WRAP FAIL' $< && echo "$$first" | grep -q 'record 32768 carries sequence number 0, expected 32768$$'; then \
	  echo "the wrap test fails on a 15-bit counter at record 32768"; \
	else \
	  echo "the wrap test did not fail at record 32768 on a 15-bit counter: $<"; exit 1; \
	fi

# Release 1.1's RTL is that of commit 057866c with the record sequence
# number's patch of that commit, both taken from the history, so this target
# needs a clone with its history. Its core took a request still up after a
# core reset for a new one, so a slow mgmt_clk could run a command twice.
TB_OLD_COMMIT := 057866c
TB_OLD_PATCH := eco/record_seq_rtl.patch
TB_OLD_BUILD := $(TB_BUILD)/release_1_1
TB_SLOW_RUNS := $(filter test=slow_mgmt%,$(TB_RUNS))

$(TB_OLD_BUILD)/src/applied:
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	git archive $(TB_OLD_COMMIT) rtl $(TB_OLD_PATCH) | tar -x -C $(dir $@)
	$(if $(TB_OLD_PATCH),patch -p1 -s -d $(dir $@) --no-backup-if-mismatch < $(dir $@)$(TB_OLD_PATCH))
	touch $@

$(TB_OLD_BUILD)/files.f: $(TB_BUILD)/files.f $(TB_OLD_BUILD)/src/applied
	sed 's|^rtl/|$(TB_OLD_BUILD)/src/rtl/|' $< > $@
	@! grep -q '^rtl/' $@ || { echo "$@ still names the current RTL" >&2; exit 1; }

$(TB_OLD_BUILD)/verilator/urr_tb: $(TB_OLD_BUILD)/files.f $(TB_BENCH)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) -Mdir $(dir $@) -f $< $(TB_BENCH) > $(dir $@)build.log 2>&1 \
	  || (tail -n 20 $(dir $@)build.log; exit 1)

$(TB_OLD_BUILD)/verilator/run.%.log: $(TB_OLD_BUILD)/verilator/urr_tb FORCE
	$(call tb_timed,$@,$< $(call tb_plusargs,$*))

# The slow mgmt_clk runs pass on the RTL and fail on release 1.1's, and every
# error that they show there is one of a command met by a reset, so that a
# fault elsewhere in the bench cannot pass for the mend.
slow-mgmt-sees-fix: $(foreach run,$(TB_SLOW_RUNS),$(TB_BUILD)/verilator/run.$(run).log) \
                    $(foreach run,$(TB_SLOW_RUNS),$(TB_OLD_BUILD)/verilator/run.$(run).log)
	@failed=0; \
	if [ -z "$(TB_SLOW_RUNS)" ]; then echo "design.json has no slow mgmt_clk run"; exit 1; fi; \
	for log in $(filter $(TB_BUILD)/verilator/%,$^); do \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH ERROR\|BENCH FAIL\|%Error' $$log; then \
	    printf 'passes on the RTL       %s\n' $$log; \
	  else \
	    printf 'FAILS ON THE RTL        "%s"  %s\n' "$$last" $$log; failed=1; \
	  fi; \
	done; \
	for log in $(filter $(TB_OLD_BUILD)/%,$^); do \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -n 1); \
	  seen=$$(grep 'BENCH ERROR' $$log | grep -c 'with a core reset\|with a mgmt reset\|across a core reset'); \
	  others=$$(grep 'BENCH ERROR' $$log | grep -vc 'with a core reset\|with a mgmt reset\|across a core reset'); \
	  if [ "$$last" != "BENCH PASS" ] && grep -q '^BENCH FAIL' $$log && [ $$seen -gt 0 ] && [ $$others -eq 0 ]; then \
	    printf 'fails on 1.1  %3d reset errors  %s\n' $$seen $$log; \
	  else \
	    printf 'NOT SEEN      %3d reset errors, %d others, last line "%s"  %s\n' $$seen $$others "$$last" $$log; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "the slow mgmt_clk runs pass on the RTL and fail on release 1.1's"; fi; \
	exit $$failed

FORCE:
