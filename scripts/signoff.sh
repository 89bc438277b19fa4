#!/usr/bin/env bash
# Full sign-off of release 2.1: both levels of 2.0 built to GDS, the
# metal-only ECO on the routed 2.0 top, a whole sign-off run on the slice and
# the ECO'd top, and the project's own measurements and checks of each.
# Failures are listed, not fatal, so that one run shows every miss.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# layout of both levels of 2.0, the top's equal to the signed-off one
step build make synth equivalence finish views pictures check-floorplan equivalence-layout
step start_digest sha256sum -c eco/start.sha256
step routed_figures python3 scripts/routed_figures.py signoff/pending \
  urr_slice=build/pnr/urr_slice/stage_figures.txt urr_top=build/pnr/urr_top/stage_figures.txt
step placed_slack python3 scripts/placed_slack.py signoff/pending 740 \
  urr_slice=build/pnr/urr_slice/3_place_timing.rpt urr_top=build/pnr/urr_top/3_place_timing.rpt
step spares make spare-check spare-check-too-few spare-pictures

# release 2.1: the patched RTL synthesized and proved, the metal-only ECO on
# the routed 2.0 top and the routed netlist proved, the mapping's reach test,
# and the spares after the ECO
step eco_build make build/urr_top_eco/design.json eqcheck-eco spare-eco eqcheck-layout-spare-eco spare-eco-too-far
step eco_spares make spare-check-eco spare-pictures-eco eco-layers

# The project's own checks run beside the sign-off runs, since they read the
# finished build only and take a few cores.
own_checks() {
  passed=0
  failed=0

  # hand-off views of the slice and the ECO'd top, and the committed pin
  # order against the one just written
  step handoff make handoff "${eco_top[@]}"
  step pin_order cmp doc/pin_order.txt build/handoff/urr_top/pin_order.txt

  # own measurements, the top's on the ECO'd top
  step scan_shift make scan-shift-slice scan-shift-top "${eco_top[@]}"
  step reset_x make reset-x TB_DESIGN=build/urr_top_eco/design.json TB_BUILD=build/tb_eco
  step mutant_proofs make mutant-proofs -j 4
  step measure_slice make measure-slice
  step measure_top make measure-top "${eco_top[@]}"

  # the bench's own tests: the record sequence number across its wrap, the
  # slow mgmt_clk runs failing on release 1.1's RTL, and the reset contract
  # failing on 2.0's RTL and catching a fault in 2.1's change
  step sequence_wrap make sequence-wrap sequence-wrap-bad-counter
  step register_port_1_1 make slow-mgmt-sees-fix
  step register_port_2_1 make reset-contract-sees-fix reset-contract-mutant
  echo "$passed $failed" > "$out/own.counts"
}

# the ECO'd top's files for the own checks
eco_top=(HANDOFF_DB_urr_top=build/pnr/urr_top_eco2/6_finish.odb HANDOFF_GDS_urr_top=build/urr_top_eco2/final/urr_top.gds
  HANDOFF_SPARES_urr_top=build/spares/urr_top_eco2/spares.rpt
  SCAN_SHIFT_TOP_NETLIST=build/pnr/urr_top_eco2/6_finish.v SCAN_SHIFT_TOP_CHAINS=build/pnr/urr_top_eco2/scan_chains.txt
  MEASURE_TOP_DB=build/pnr/urr_top_eco2/6_finish.odb)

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
step signoff_top signoff run signoff/urr_top_eco2.toml -j 4 "${bars[@]}" --out build/signoff/urr_top_eco2
grep -h "^SIGNOFF" "$out/signoff_slice.log" "$out/signoff_top.log"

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
