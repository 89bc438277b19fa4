#!/usr/bin/env bash
# Landing checks: function at every level, the flow at full size through
# detailed routing and GDS for the slice, the eight-slice top and the
# four-slice derivative, early sign-off on each placed level, equivalence of
# the routed netlists, the proofs of the slice's surviving mutants, the
# floorplan, scan, slack and spare-cell targets, and the bench's own tests of
# the record sequence number and the register port on the RTL of releases 1.1
# and 2.0.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# Function checks, and the bench's own tests of the sequence number and the
# register port, run beside the flow, since they read the RTL alone.
function_checks() {
  passed=0
  failed=0
  step function_slice signoff run signoff/urr_slice.toml --only lock,design,bench,mutants -j 4 --out "$out/signoff_slice"
  step function_top signoff run signoff/urr_top.toml --only lock,design,bench,mutants -j 4 --out "$out/signoff_top"
  step sequence_wrap make sequence-wrap sequence-wrap-bad-counter
  step register_port_1_1 make slow-mgmt-sees-fix
  step register_port_2_1 make reset-contract-sees-fix reset-contract-mutant
  step reset_release_proof make reset-release-proof
  step reset_edges make reset-edges-sees-fix
  step function_top4_signoff signoff run signoff/urr_top4.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/signoff_top4"
  echo "$passed $failed" > "$out/function.counts"
}

function_checks > "$out/function.txt" 2>&1 &
function_pid=$!

# The derivative's layout starts once the slice's views exist and runs
# beside the eight-slice top's.
layout_top4() {
  passed=0
  failed=0
  step layout_top4 make finish-top4 check-floorplan-top4 repair-rounds-top4
  step layout_equivalence_top4 make equivalence-layout-top4
  step early_top4 signoff run signoff/urr_top4.toml --early build/pnr/urr_top4/3_place.def --out "$out/early_top4"
  echo "$passed $failed" > "$out/top4.counts"
}

step synthesis make synth equivalence synth-top4 eqcheck-top4
step slice_digest make check-slice-digest views-slice finish-slice
layout_top4 > "$out/top4.txt" 2>&1 &
top4_pid=$!
step layout make finish views check-floorplan
step layout_equivalence make equivalence-layout
step scan_shift make scan-shift
step mutant_proofs make mutant-proofs -j 4
step placed_slack python3 scripts/placed_slack.py signoff/pending 740 \
  urr_slice=build/pnr/urr_slice/3_place_timing.rpt urr_top=build/pnr/urr_top/3_place_timing.rpt
step routed_figures python3 scripts/routed_figures.py signoff/pending \
  urr_slice=build/pnr/urr_slice/stage_figures.txt urr_top=build/pnr/urr_top/stage_figures.txt
step routed_figures_bad make routed-figures-bad
step early_slice signoff run signoff/urr_slice.toml --early build/pnr/urr_slice/3_place.def --out "$out/early_slice"
step early_top signoff run signoff/urr_top.toml --early build/pnr/urr_top/3_place.def --out "$out/early_top"

step spares make spare-check spare-check-too-few

wait "$top4_pid"
cat "$out/top4.txt"
if [ -f "$out/top4.counts" ]; then
  read -r top4_passed top4_failed < "$out/top4.counts"
  passed=$((passed + top4_passed))
  failed=$((failed + top4_failed))
else
  failed=$((failed + 1))
  echo "FAIL urr_top4 layout: no result"
fi
step placed_slack_top4 python3 scripts/placed_slack.py signoff/pending 740 urr_top4=build/pnr/urr_top4/3_place_timing.rpt
step routed_figures_top4 python3 scripts/routed_figures.py signoff/pending urr_top4=build/pnr/urr_top4/stage_figures.txt
# these share generated files with the eight-slice top's, so they wait for it
step spares_top4 make spare-check-top4
step scan_shift_top4 make scan-shift-top4

wait "$function_pid"
cat "$out/function.txt"
if [ -f "$out/function.counts" ]; then
  read -r function_passed function_failed < "$out/function.counts"
  passed=$((passed + function_passed))
  failed=$((failed + function_failed))
else
  failed=$((failed + 1))
  echo "FAIL function checks: no result"
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
