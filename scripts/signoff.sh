#!/usr/bin/env bash
# Full sign-off: both levels of release 1.0 rebuilt to GDS, the ECO of
# release 1.1 on the routed top, a whole sign-off run on the slice, the 1.0
# top and the ECO'd top, and the project's own measurements of each. Failures
# are listed, not fatal, so that one run shows every miss.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# layout of both levels
step build make synth equivalence finish views pictures check-floorplan equivalence-layout
step routed_figures python3 scripts/routed_figures.py signoff/pending \
  urr_slice=build/pnr/urr_slice/stage_figures.txt urr_top=build/pnr/urr_top/stage_figures.txt

# release 1.1: the patched RTL synthesized and the ECO on the routed 1.0 top
step eco1_build make eco1 equivalence-eco1 equivalence-layout-eco1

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
step signoff_top_eco1 signoff run signoff/urr_top_eco1.toml -j 4 "${bars[@]}" --out build/signoff/urr_top_eco1
grep -h "^SIGNOFF" "$out/signoff_slice.log" "$out/signoff_top.log" "$out/signoff_top_eco1.log"

# hand-off views, and the committed pin order against the one just written
step handoff make handoff
step pin_order cmp doc/pin_order.txt build/handoff/urr_top/pin_order.txt
step pin_order_eco1 make pin-order-eco1

# own measurements
step scan_shift make scan-shift-slice scan-shift-top
step reset_x make reset-x
step mutant_proofs make mutant-proofs -j 4
step measure_slice make measure-slice
step measure_top make measure-top

# own checks of release 1.1: the bench sees the change, the count wraps, the
# chains shift through the ECO'd netlist, and the flat measurements
step eco1_bench make eco-bench-sees-change
step eco1_wrap make eco-wrap eco-wrap-bad-counter
step eco1_reset_x make eco-reset-x
step eco1_scan_shift make scan-shift-top-eco1
step eco1_measure make measure-top-eco1

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
