#!/usr/bin/env bash
# Full sign-off: the slice, equal to the released one, the eight-slice top
# urr_top and the four-slice derivative urr_top4 built to GDS, a whole
# sign-off run on each, and the project's own measurements and checks.
# Failures are listed, not fatal, so that one run shows every miss.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# the slice, equal to the released one, and both tops around it
step build_slice make synth-slice eqcheck-slice finish-slice views-slice build/pnr/urr_slice/3_place.png \
  build/pnr/urr_slice/6_finish.png build/pnr/urr_slice/check_floorplan.txt build/urr_slice/eqcheck_layout/PASS
step slice_digest sha256sum -c flow/urr_top4/slice.sha256
step build_top make synth-top eqcheck-top finish-top build/pnr/urr_top/3_place.png build/pnr/urr_top/6_finish.png \
  build/pnr/urr_top/check_floorplan.txt build/urr_top/eqcheck_layout/PASS
step build_top4 make synth-top4 eqcheck-top4 finish-top4 pictures-top4 check-floorplan-top4 repair-rounds-top4 \
  equivalence-layout-top4
step routed_figures python3 scripts/routed_figures.py signoff/pending \
  urr_slice=build/pnr/urr_slice/stage_figures.txt urr_top=build/pnr/urr_top/stage_figures.txt \
  urr_top4=build/pnr/urr_top4/stage_figures.txt
step placed_slack python3 scripts/placed_slack.py signoff/pending 740 \
  urr_slice=build/pnr/urr_slice/3_place_timing.rpt urr_top=build/pnr/urr_top/3_place_timing.rpt \
  urr_top4=build/pnr/urr_top4/3_place_timing.rpt
step spares make spare-check spare-check-too-few spare-pictures
step spares_top4 make spare-check-top4 spare-pictures-top4

# The project's own checks run beside the sign-off runs, since they take a
# few cores and sign-off reads none of their files.
own_checks() {
  passed=0
  failed=0

  # hand-off views of the slice and both tops, and the pin orders against
  # the committed plans
  step handoff make handoff handoff-top4
  step pin_order make pin-order-check pin-order-check-top4

  # own measurements and checks of both tops
  step scan_shift make scan-shift-slice scan-shift-top scan-shift-top4
  step mutant_proofs make mutant-proofs -j 4
  step measure_slice make measure-slice
  step measure_top make measure-top
  step measure_top4 make measure-top4

  # the bench at four slices (every run on RTL in both simulators, latency,
  # reset-x, the reset contract at three mgmt_clk periods) and at eight
  # (reset-x), and the bench's own tests: the record sequence number across
  # its wrap, the slow mgmt_clk runs failing on release 1.1's RTL, the reset
  # contract failing on 2.0's RTL and catching faults in its mend
  step bench_top4 make bench-top4
  step reset_x make reset-x
  step sequence_wrap make sequence-wrap sequence-wrap-bad-counter
  step register_port_1_1 make slow-mgmt-sees-fix
  step register_port_2_1 make reset-contract-sees-fix reset-contract-mutant
  step reset_release_proof make reset-release-proof
  step reset_edges make reset-edges-sees-fix
  echo "$passed $failed" > "$out/own.counts"
}

own_checks > "$out/own.txt" 2>&1 &
own_pid=$!

# One whole sign-off run at a time, since each takes most of the memory.
# RELEASE=1 applies the release bars, under which an open item fails. A
# release compares its figures with runs/signoff.csv and cannot record them,
# so they are recorded in a run of their own first; other runs record.
bars=(--record)
if [ "${RELEASE:-0}" = 1 ]; then
  bars=(--release)
fi
step signoff_slice signoff run signoff/urr_slice.toml -j 4 "${bars[@]}" --out build/signoff/urr_slice
step signoff_top signoff run signoff/urr_top.toml -j 4 "${bars[@]}" --out build/signoff/urr_top
step signoff_top4 signoff run signoff/urr_top4.toml -j 4 "${bars[@]}" --out build/signoff/urr_top4
grep -h "^SIGNOFF" "$out/signoff_slice.log" "$out/signoff_top.log" "$out/signoff_top4.log"

wait "$own_pid"
cat "$out/own.txt"
if [ -f "$out/own.counts" ]; then
  read -r own_passed own_failed < "$out/own.counts"
  passed=$((passed + own_passed))
  failed=$((failed + own_failed))
else
  failed=$((failed + 1))
  echo "FAIL own checks: no result"
fi

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
