# Testbench targets: the top-level bench in both simulators, random start states, latency and reset
# check, the record sequence number's wrap, and the slow mgmt_clk runs on release 1.1's RTL

TB_BUILD ?= build/tb
FLOW_HOME ?= /opt/orfs/flow
TB_PERIOD := 0.740
TB_RANDOM_SEEDS := 3 11

# The RTL and the runs come from design.json, so the bench runs what sign-off
# runs. TB_DESIGN names another design file, such as an ECO's, whose RTL is a
# patched copy.
TB_DESIGN ?= design.json
# The clock gate cell takes its function from the kit's own model.
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TB_DESIGN)'))['files']))") \
         $(wildcard macros/*.sv) $(TB_CELLS)
TB_BENCH := tb/urr_model.sv tb/urr_tb.sv
TB_RUNS := $(shell python3 -c "import json; print(' '.join(r.replace('+', '').replace(' ', ',') for r in json.load(open('$(TB_DESIGN)'))['bench']['plusargs']))")
# A derivative gives its slice count and top module to the benches as
# defines, which lead the file list so that every bench reads them.
TB_DEFINES := $(shell python3 -c "import json; print(' '.join(f'+define+{name}={value}' for name, value in (json.load(open('$(TB_DESIGN)'))['bench'].get('defines') or {}).items()))")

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
.PHONY: reset-contract-sees-fix reset-contract-mutant reset-edges-sees-fix

bench: bench-verilator bench-four-state

# The list is written again only when its content changes, so a build folder
# that another design file used is not left with that design's list.
$(TB_BUILD)/files.f: FORCE
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_DEFINES) $(TB_RTL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "file list of $(TB_DESIGN): $@"; fi

# Verilator, as sign-off builds it
$(TB_BUILD)/verilator/urr_tb: $(TB_BUILD)/files.f $(TB_BENCH) $(TB_RTL)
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

# An old RTL lacks files added since; the list keeps those that it has.
define tb_old_files
	while read -r file; do \
	  case "$$file" in \
	    rtl/*) [ ! -f $(2)/$$file ] || echo $(2)/$$file ;; \
	    *) echo "$$file" ;; \
	  esac; \
	done < $(1) > $@
	@! grep -q '^rtl/' $@ || { echo "$@ still names the current RTL" >&2; exit 1; }
	@grep -q '^$(2)/rtl/top/urr_top.sv$$' $@ || { echo "$@ names no old urr_top" >&2; exit 1; }
endef

$(TB_OLD_BUILD)/files.f: $(TB_BUILD)/files.f $(TB_OLD_BUILD)/src/applied
	$(call tb_old_files,$<,$(TB_OLD_BUILD)/src)

# The bench and its runs on a file list of another RTL: $(call tb_bench_rules,BUILD)
define tb_bench_rules
$(1)/verilator/urr_tb: $(1)/files.f $$(TB_BENCH)
	@mkdir -p $$(dir $$@)
	$$(TB_VERILATOR) -Mdir $$(dir $$@) -f $$< $$(TB_BENCH) > $$(dir $$@)build.log 2>&1 \
	  || (tail -n 20 $$(dir $$@)build.log; exit 1)

$(1)/verilator/run.%.log: $(1)/verilator/urr_tb FORCE
	$$(call tb_timed,$$@,$$< $$(call tb_plusargs,$$*))
endef

$(eval $(call tb_bench_rules,$(TB_OLD_BUILD)))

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

# The reset contract for a CMD access, checked by the slow mgmt_clk sweep
# with the contract flag at 250 MHz, 80 ns and 10 MHz, on the RTL and on
# release 2.0's, which fails it at a slow mgmt_clk by design. Release 2.0's
# RTL is that of commit e938356, taken from the history.
TB_CONTRACT_FAST := test=slow_mgmt,seed=21,reset_contract
TB_CONTRACT_SLOW := test=slow_mgmt,seed=22,mgmt_period_ns=80,reset_contract \
                    test=slow_mgmt,seed=23,mgmt_period_ns=100,reset_contract
TB_CONTRACT_RUNS := $(TB_CONTRACT_FAST) $(TB_CONTRACT_SLOW)
TB_2_0_COMMIT := e938356
TB_2_0_BUILD := $(TB_BUILD)/release_2_0

$(TB_2_0_BUILD)/src/applied:
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	git archive $(TB_2_0_COMMIT) rtl | tar -x -C $(dir $@)
	touch $@

$(TB_2_0_BUILD)/files.f: $(TB_BUILD)/files.f $(TB_2_0_BUILD)/src/applied
	$(call tb_old_files,$<,$(TB_2_0_BUILD)/src)

$(eval $(call tb_bench_rules,$(TB_2_0_BUILD)))

# A contract run passes when its last line is the pass word with no error
# before it. It fails on the contract alone when the bench fails and every
# error that it counts is a contract error.
define tb_contract_lines
	for log in $(1); do \
	  seconds=$$(cat $${log%.log}.seconds 2>/dev/null || echo '?'); \
	  last=$$(grep -v '^- \|^\s*$$' $$log 2>/dev/null | tail -n 1); \
	  counts=$$(sed -n 's/^BENCH reset contract errors \([0-9]*\) of \([0-9]*\)$$/\1 \2/p' $$log 2>/dev/null); \
	  contract=$${counts% *}; all=$${counts#* }; \
	  if [ ! -s $$log ] || [ -z "$$counts" ]; then \
	    verdict=broken; \
	  elif [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH ERROR\|BENCH FAIL\|%Error' $$log; then \
	    verdict=pass; \
	  elif grep -q '^BENCH FAIL' $$log && [ "$$contract" -gt 0 ] && [ "$$contract" -eq "$$all" ]; then \
	    verdict=contract; \
	  else \
	    verdict=other; \
	  fi; \
	  echo "$$verdict $$seconds $${contract:-?} $${all:-?} $$log"; \
	done
endef

reset-contract-sees-fix: $(foreach run,$(TB_CONTRACT_RUNS),$(TB_BUILD)/verilator/run.$(run).log) \
                         $(foreach run,$(TB_CONTRACT_RUNS),$(TB_2_0_BUILD)/verilator/run.$(run).log)
	@failed=0; \
	while read verdict seconds contract all log; do \
	  case "$$log" in \
	    $(TB_BUILD)/verilator/*) \
	      if [ $$verdict = pass ]; then \
	        printf 'passes on the RTL  %6ss                            %s\n' $$seconds $$log; \
	      else \
	        printf 'FAILS ON THE RTL   %6ss  %s, %s of %s errors contract  %s\n' $$seconds $$verdict $$contract $$all $$log; failed=1; \
	      fi ;; \
	    *mgmt_period_ns=80,*|*mgmt_period_ns=100,*) \
	      if [ $$verdict = contract ]; then \
	        printf 'fails on 2.0   %6ss  %3s contract errors alone     %s\n' $$seconds $$contract $$log; \
	      else \
	        printf 'NOT SEEN       %6ss  %s, %s of %s errors contract  %s\n' $$seconds $$verdict $$contract $$all $$log; failed=1; \
	      fi ;; \
	    *) \
	      printf '2.0 at 4 ns    %6ss  %s, %s of %s errors contract  %s\n' $$seconds $$verdict $$contract $$all $$log ;; \
	  esac; \
	done < <($(call tb_contract_lines,$^)); \
	if [ $$failed -eq 0 ]; then echo "the reset contract runs pass on the RTL and fail on 2.0's at a slow mgmt_clk"; fi; \
	exit $$failed

# The reset edges of the resets_min run, on the RTL and on the three reset
# files of commit 3c2fb5c with the rest of the RTL as it is. There both resets
# were sampled like data and acted several edges late. Like the release 1.1
# target, this needs a clone with its history.
TB_LATE_COMMIT := 3c2fb5c
TB_LATE_FILES := rtl/top/urr_top.sv rtl/top/urr_core_reset.sv rtl/top/urr_reset_pipe.sv
TB_LATE_BUILD := $(TB_BUILD)/late_resets
TB_EDGE_RUNS := $(filter test=resets_min%,$(TB_RUNS))

$(TB_LATE_BUILD)/files.f: $(TB_BUILD)/files.f
	rm -rf $(dir $@)rtl
	mkdir -p $(dir $@)
	git archive $(TB_LATE_COMMIT) $(TB_LATE_FILES) | tar -x -C $(dir $@)
	sed -e '/^rtl\/common\/urr_reset_sync.sv$$/d' \
	  $(foreach file,$(TB_LATE_FILES),-e 's|^$(file)$$|$(dir $@)$(file)|') $< > $@
	@[ $$(grep -c '^$(dir $@)rtl/' $@) -eq 3 ] && ! grep -q 'urr_reset_sync' $@ \
	  || { echo "$@ does not name the three reset files of $(TB_LATE_COMMIT) alone" >&2; exit 1; }

$(eval $(call tb_bench_rules,$(TB_LATE_BUILD)))

# The run passes on the RTL. On the late resets it fails, with errors of both
# edge checks and of no other check.
reset-edges-sees-fix: $(foreach run,$(TB_EDGE_RUNS),$(TB_BUILD)/verilator/run.$(run).log) \
                      $(foreach run,$(TB_EDGE_RUNS),$(TB_LATE_BUILD)/verilator/run.$(run).log)
	@failed=0; \
	if [ -z "$(TB_EDGE_RUNS)" ]; then echo "$(TB_DESIGN) has no resets_min run"; exit 1; fi; \
	for log in $^; do \
	  seconds=$$(cat $${log%.log}.seconds 2>/dev/null || echo '?'); \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -n 1); \
	  counts=$$(sed -n 's/^BENCH reset edge errors core \([0-9]*\) mgmt \([0-9]*\) of \([0-9]*\)$$/\1 \2 \3/p' $$log); \
	  read core mgmt all <<< "$${counts:-x x x}"; \
	  case $$log in \
	    $(TB_LATE_BUILD)/*) \
	      if grep -q '^BENCH FAIL' $$log && [ "$$last" != "BENCH PASS" ] && [ -n "$$counts" ] && \
	         [ $$core -gt 0 ] && [ $$mgmt -gt 0 ] && [ $$((core + mgmt)) -eq $$all ]; then \
	        printf 'fails on late resets  %6ss  %3s core and %3s mgmt edge errors alone  %s\n' $$seconds $$core $$mgmt $$log; \
	      else \
	        printf 'NOT SEEN              %6ss  core %s mgmt %s of %s errors, last line "%s"  %s\n' $$seconds $$core $$mgmt $$all "$$last" $$log; \
	        failed=1; \
	      fi ;; \
	    *) \
	      if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH ERROR\|BENCH FAIL\|%Error' $$log && [ "$$counts" = "0 0 0" ]; then \
	        printf 'passes on the RTL     %6ss  %s\n' $$seconds $$log; \
	      else \
	        printf 'FAILS ON THE RTL      %6ss  core %s mgmt %s of %s errors, last line "%s"  %s\n' $$seconds $$core $$mgmt $$all "$$last" $$log; \
	        failed=1; \
	      fi ;; \
	  esac; \
	done; \
	if [ $$failed -eq 0 ]; then echo "the reset edge checks pass on the RTL and fail on the late resets of $(TB_LATE_COMMIT)"; fi; \
	exit $$failed

# Mutants of the mgmt side's wait after a fall of core_ready:
# back to waiting for the acknowledge without checking the ready level, RESET
# without the refill, and a wait that never ends with RESET.
TB_MUTANT_BUILD := $(TB_BUILD)/contract_mutant
TB_MUTANTS := no_ready_check no_refill wait_forever
TB_MUTANT_FILE := rtl/top/urr_mailbox_mgmt.sv
tb_mutant_edit_no_ready_check := s/end else if (ready_sync) begin/end else begin/
tb_mutant_edit_no_refill := /state <= WAIT_READY;/{n;s/fill_count <= '0;/fill_count <= fill_count;/}
tb_mutant_edit_wait_forever := s/state == WAIT_READY && filled && !ready_sync/state == WAIT_READY \&\& 1'b0/

$(TB_MUTANT_BUILD)/%/files.f: $(TB_BUILD)/files.f $(TB_MUTANT_FILE)
	rm -rf $(dir $@)rtl
	mkdir -p $(dir $@)rtl/top
	cp $(TB_MUTANT_FILE) $(dir $@)$(TB_MUTANT_FILE)
	sed -i "$(tb_mutant_edit_$*)" $(dir $@)$(TB_MUTANT_FILE)
	@! cmp -s $(TB_MUTANT_FILE) $(dir $@)$(TB_MUTANT_FILE) \
	  || { echo "mutant $* left $(TB_MUTANT_FILE) unchanged" >&2; exit 1; }
	@[ $$(diff $(TB_MUTANT_FILE) $(dir $@)$(TB_MUTANT_FILE) | grep -c '^>') -eq 1 ] \
	  || { echo "mutant $* changed more than one line" >&2; exit 1; }
	sed 's|^$(TB_MUTANT_FILE)$$|$(dir $@)$(TB_MUTANT_FILE)|' $< > $@
	@grep -q '^$(dir $@)$(TB_MUTANT_FILE)$$' $@ || { echo "$@ does not name the mutant" >&2; exit 1; }

.PRECIOUS: $(TB_MUTANT_BUILD)/%/files.f $(TB_MUTANT_BUILD)/%/verilator/urr_tb
$(TB_MUTANT_BUILD)/%/verilator/urr_tb: $(TB_MUTANT_BUILD)/%/files.f $(TB_BENCH)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) -Mdir $(dir $@) -f $< $(TB_BENCH) > $(dir $@)build.log 2>&1 \
	  || (tail -n 20 $(dir $@)build.log; exit 1)

define tb_mutant_runs
$(TB_MUTANT_BUILD)/$(1)/verilator/run.%.log: $(TB_MUTANT_BUILD)/$(1)/verilator/urr_tb FORCE
	$$(call tb_timed,$$@,$$< $$(call tb_plusargs,$$*))
endef
$(foreach mutant,$(TB_MUTANTS),$(eval $(call tb_mutant_runs,$(mutant))))

# Each mutant must fail at least one contract run.
reset-contract-mutant: $(foreach mutant,$(TB_MUTANTS),$(foreach run,$(TB_CONTRACT_RUNS),$(TB_MUTANT_BUILD)/$(mutant)/verilator/run.$(run).log))
	@failed=0; \
	for mutant in $(TB_MUTANTS); do \
	  caught=0; \
	  while read verdict seconds contract all log; do \
	    printf '%-14s %-8s %6ss  %s of %s errors contract  %s\n' $$mutant $$verdict $$seconds $$contract $$all $$log; \
	    case $$verdict in contract|other) caught=1 ;; esac; \
	  done < <($(call tb_contract_lines,$$(printf '%s\n' $^ | grep "^$(TB_MUTANT_BUILD)/$$mutant/"))); \
	  if [ $$caught -eq 1 ]; then echo "mutant $$mutant caught"; else echo "MUTANT $$mutant SURVIVED"; failed=1; fi; \
	done; \
	exit $$failed

FORCE:

# The four-slice derivative: every bench run in both simulators, latency,
# reset-x and the reset contract's runs
TB_TOP4_DESIGN := designs/urr_top4.json
TB_TOP4_BUILD := build/tb_top4
TB_TOP4_GOALS := bench-verilator bench-four-state latency reset-x tb-contract-passes

.PHONY: bench-top4 reset-contract-top4 tb-contract-passes
bench-top4: $(TB_TOP4_DESIGN)
	@failed=0; \
	for goal in $(TB_TOP4_GOALS); do \
	  echo "four slices: $$goal"; \
	  $(MAKE) --no-print-directory TB_DESIGN=$(TB_TOP4_DESIGN) TB_BUILD=$(TB_TOP4_BUILD) $$goal || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "every four-slice run passes"; else echo "FOUR-SLICE RUNS FAILED"; fi; \
	exit $$failed

reset-contract-top4: $(TB_TOP4_DESIGN)
	@$(MAKE) --no-print-directory TB_DESIGN=$(TB_TOP4_DESIGN) TB_BUILD=$(TB_TOP4_BUILD) tb-contract-passes

# Every contract run passes on the RTL of TB_DESIGN.
tb-contract-passes: $(foreach run,$(TB_CONTRACT_RUNS),$(TB_BUILD)/verilator/run.$(run).log)
	@failed=0; \
	while read verdict seconds contract all log; do \
	  if [ $$verdict = pass ]; then \
	    printf 'passes on the RTL  %6ss  %s\n' $$seconds $$log; \
	  else \
	    printf 'FAILS ON THE RTL   %6ss  %s, %s of %s errors contract  %s\n' $$seconds $$verdict $$contract $$all $$log; failed=1; \
	  fi; \
	done < <($(call tb_contract_lines,$^)); \
	exit $$failed

# Mutants of the drop path at four slices, in a copy of the steering: an
# uplink event in no slice charged to its look-alike and not counted, a
# downlink drop not counted, and an uplink drop counted but charged as well.
# Each must fail the errors run, which drives such events beside their
# look-alikes, and that run must pass without a mutant.
.PHONY: drop-mutant tb-drop-mutant
drop-mutant: $(TB_TOP4_DESIGN)
	@$(MAKE) --no-print-directory TB_DESIGN=$(TB_TOP4_DESIGN) TB_BUILD=$(TB_TOP4_BUILD) tb-drop-mutant

TB_DROP_BUILD = $(TB_BUILD)/drop_mutant
TB_DROP_MUTANTS := charged uncounted counted_and_charged
TB_DROP_FILE := rtl/top/urr_steering.sv
TB_DROP_RUN = $(filter test=errors%,$(TB_RUNS))
tb_drop_edit_charged := s/assign ul_in_range = .*;/assign ul_in_range = 1'b1;/
tb_drop_edit_uncounted := s/assign dl_drop = dl_valid && !dl_in_range;/assign dl_drop = 1'b0;/
tb_drop_edit_counted_and_charged := s/assign ul_push\[k\] = ul_valid && ul_in_range && /assign ul_push[k] = ul_valid \&\& /

$(TB_DROP_BUILD)/%/files.f: $(TB_BUILD)/files.f $(TB_DROP_FILE)
	rm -rf $(dir $@)rtl
	mkdir -p $(dir $@)rtl/top
	cp $(TB_DROP_FILE) $(dir $@)$(TB_DROP_FILE)
	sed -i "$(tb_drop_edit_$*)" $(dir $@)$(TB_DROP_FILE)
	@[ $$(diff $(TB_DROP_FILE) $(dir $@)$(TB_DROP_FILE) | grep -c '^>') -eq 1 ] \
	  || { echo "mutant $* did not change exactly one line of $(TB_DROP_FILE)" >&2; exit 1; }
	sed 's|^$(TB_DROP_FILE)$$|$(dir $@)$(TB_DROP_FILE)|' $< > $@
	@grep -q '^$(dir $@)$(TB_DROP_FILE)$$' $@ || { echo "$@ does not name the mutant" >&2; exit 1; }

.PRECIOUS: $(TB_DROP_BUILD)/%/files.f $(TB_DROP_BUILD)/%/verilator/urr_tb
$(TB_DROP_BUILD)/%/verilator/urr_tb: $(TB_DROP_BUILD)/%/files.f $(TB_BENCH)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) -Mdir $(dir $@) -f $< $(TB_BENCH) > $(dir $@)build.log 2>&1 \
	  || (tail -n 20 $(dir $@)build.log; exit 1)

define tb_drop_runs
$(TB_DROP_BUILD)/$(1)/verilator/run.%.log: $(TB_DROP_BUILD)/$(1)/verilator/urr_tb FORCE
	$$(call tb_timed,$$@,$$< $$(call tb_plusargs,$$*))
endef
$(foreach mutant,$(TB_DROP_MUTANTS),$(eval $(call tb_drop_runs,$(mutant))))

tb-drop-mutant: $(TB_BUILD)/verilator/run.$(TB_DROP_RUN).log \
                $(foreach mutant,$(TB_DROP_MUTANTS),$(TB_DROP_BUILD)/$(mutant)/verilator/run.$(TB_DROP_RUN).log)
	@failed=0; \
	if [ -z "$(TB_DROP_RUN)" ]; then echo "$(TB_DESIGN) has no errors run"; exit 1; fi; \
	log=$(TB_BUILD)/verilator/run.$(TB_DROP_RUN).log; \
	if grep -q '^BENCH PASS' $$log && grep -q '^dropped events: ' $$log && ! grep -q 'BENCH ERROR\|BENCH FAIL\|%Error' $$log; then \
	  echo "passes without a mutant  $$(grep '^dropped events: ' $$log)"; \
	else \
	  echo "FAILS WITHOUT A MUTANT, or drops no event: $$log"; failed=1; \
	fi; \
	for mutant in $(TB_DROP_MUTANTS); do \
	  log=$(TB_DROP_BUILD)/$$mutant/verilator/run.$(TB_DROP_RUN).log; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    printf 'mutant %-20s caught  %s\n' $$mutant "$$(grep -m 1 'BENCH ERROR' $$log)"; \
	  else \
	    printf 'MUTANT %-20s SURVIVED  %s\n' $$mutant $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
