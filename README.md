# housefly-urr

housefly-urr is the session usage snapshot engine of an edge 5G user-plane
accelerator. It keeps the flow, rating-group and session usage counters of
1,024 PDU sessions in eight slices of 128 sessions, each with twelve 128x64
two-port SRAMs and two 64x28 descriptor SRAMs, accepts usage events on two
48-bit valid/ready streams, and sends snapshot records of one session at a
time on a 128-bit AXI4-Stream. It is built on ASAP7 with the core clock at
1.35 GHz (0.740 ns), in two levels: the hardened slice `urr_slice`, placed
eight times, and the top `urr_top`.

![urr_top routed](runs/images/urr_top_routed.png)

## Status

Both levels are signed off, and every check of our own passes. signoff-2,
`make signoff` from a fresh clone of commit `cbfd226`, built both levels from
the RTL to GDS and ended `SIGNOFF PASS urr_slice` and `SIGNOFF PASS urr_top`,
with the scan shift, four-state reset, hand-off, pin order, flat timing, clock
table, clock slew, utilization and cell-share checks all passing
(runs/signoff-2.rst). The layout is the same as that of release-1, which
passed the release bars (doc/release.rst). One item of our own stays listed in
signoff/pending: the top's placement misses setup with ideal clocks before the
tree and repair.

## Targets and results

The figures come from signoff-2 (runs/signoff-2.rst): `make signoff` in a
fresh clone of commit `cbfd226`, which built both levels from the RTL and ran a
whole sign-off run at each. Its layout is byte for byte that of release-1
(runs/release-1.rst, `RELEASE=1 make signoff` on commit `e3d275a`), which
passed the release bars with the same figures. The flat and clock figures are
our own scripts' (`make measure-top`) in signoff-2.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 0.740 ns at SS, 5% OCV, 20 ps setup uncertainty | sign-off setup +22.8 ps (slice), +28.0 ps (top) | signoff-2 |
| hold at FF, 8 ps uncertainty | closed | sign-off hold +9.0 ps (slice), +3.4 ps (top) | signoff-2 |
| flat timing, every spine-to-slice path, both modes | closed | hold +5.4 ps at FF (spine to slice +58.7 ps, slice to spine +69.4 ps); setup +17.3 ps at SS | signoff-2 |
| throughput | at least 1.98 events per cycle | 2.000 | bench, test=workload |
| event to charge, farthest slice | at most 11 cycles | 9 cycles | make latency |
| slice starting utilization | 62% | 61.9% at floorplan | signoff-2 |
| channels between slices | at most 12 um | 9.83 um | signoff-2 |
| clock insertion, skew (flat, slow) | 650 ps; 60 ps in a slice, 120 ps across | 578 ps; 26 ps; 104 ps | signoff-2 |
| clock-pin slew at TT | 60 ps | 42.0 ps (slice), 54.0 ps (top) | signoff-2 |
| hold buffers, SLVT | under 7% of area; at most 35% | 5.3% and 12.9% (slice), 2.2% and 9.8% (top) | signoff-2 |
| static IR drop | 0.5% slice, 1.5% top | 0.209% / 0.224% slice, 1.03% / 0.95% top (VDD / VSS) | signoff-2 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff-2 |
| mutants caught | 85% (control 70%) | slice 90% (95%) with its directed bench, 86.7% at release; top 100% (95%); the slice's four survivors proved to change no output | signoff-2, `make mutant-proofs` |
| die area | 9,963 um2 slice, 125,245 um2 top | 9,962 and 125,244 um2 | signoff-2 |
| cells | about 265,000 planned | 118,420 at synthesis (8 x 12,629 + 17,388), about 154,000 routed (8 x 16,012 + 25,985) | signoff-2 |

The plan estimated about 265,000 cells. That figure was an area budget, not a
count of the function: the counters live in the 112 SRAMs, and the full
function at eight slices, the top of the RTL's range, synthesizes to 118,420
cells. The specification's overview explains the difference and gives the
corrected size. Nothing was cut or padded.

The die outlines are 162.54 x 61.29 um for the slice and 703.62 x 178.00 um
for the top. The specification's section on the floorplan derives them.

## Closed and open

Closed: the specification, interface and review table (doc/), the RTL of both
levels, the reference model, a ten-run self-checking testbench and a directed
slice bench, two Murphi protocol models (`make model`, outside CI), synthesis
and its equivalence proof without x allowances, and at both levels the
floorplan, power grid from its current, scan swap and stitch, placement, the
drawn clock trunk at the top, routing with 0 router markers, GDS, the
equivalence proof of the routed netlists, the scan shift simulation of every
chain, the hand-off views (`make handoff`) and the neighbours' pin order
(doc/pin_order.txt), flat timing across both levels with hold closed on every
spine-to-slice path, and proofs that the slice's four surviving mutants change
no output (`make mutant-proofs`). Both levels pass sign-off under the release
bars (doc/release.rst), and `make signoff` passes end to end from a fresh clone
(signoff-2). The closure classes have run records in runs/ (grid-1, clock-1,
hold-1, findings-1, release-1, signoff-2).

Open (signoff/pending, the project's own rows):

* `urr_top_placed_slack`: the top's placement misses setup by 56.7 ps with
  ideal clocks. The placement stage's repair reached -12.0 ps on its own
  estimate and was taken back whole, because timed in full it ended worse
  (-160.6 ps). The routed top passes.

Noticed and left as they are:

* The layout tool's timer, by default, times the inputs of a gate that carry
  one signal as switching together. In the flat top it applied that to one of
  eight identical slice copies only, which read setup -15.4 ps there against
  +17.1 ps elsewhere. The flat timing follows sign-off's model and prints that
  reading as a note (runs/closure-hold.rst). Why the tool treats copy 0
  differently is not known.
* Known weak margins: the top's port skew and clock-pin slew sit within 8 and
  6 ps of their limits, and the slice's mutant figure at release is 26 of 30
  against a bar of 25.5. The four slice mutants that survive change no
  function at any port, which `make mutant-proofs` proves for functional mode
  from a zero start; mutant 94's proof is made on a pair of lanes
  (runs/closure-findings.rst).

RTL freeze: the RTL is frozen at commit `f5cd852`. From here an RTL change
needs a reason from a report, a review finding or a failing test.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off function checks (lock, design, bench, mutants) at both
levels beside the flow at full size to GDS, then the equivalence proof of each
routed netlist, the scan shift simulation, the mutant proofs, the floorplan and
scan check, the placed and routed slack checks and `signoff run --early` on
each placed level, and ends with `ci: N passed, N failed`. It passed 11 of 11
in 12 minutes on a clean clone of `ca7263f` with an empty HOME.

`make signoff`, outside CI, rebuilds both levels from the RTL to GDS, runs a
whole `signoff run --record` at each level in turn (`RELEASE=1` applies the
release bars), builds the hand-off views (`make handoff`) and compares the
committed pin order with the routed top's, then runs our own checks:
`make scan-shift-slice scan-shift-top`, `make reset-x`, `make mutant-proofs`,
`make measure-slice` and `make measure-top`. It ends with `signoff: N passed,
N failed` and the two verdict lines. From a fresh clone it took 95 minutes
(signoff-2): 9 to build both levels, 15 for the slice's sign-off run and 67 for
the top's, most of that in DRC. Other targets: `make synth`, `make place`,
`make finish`, `make handoff`, `make pin-order`, `make mutant-proofs`, `make
bench` (both simulators), `make latency`, `make model`.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Python 3, Yosys with its ABC for `make mutant-proofs`, rumur for
`make model`, and the four tools that tools/README.rst names for synthesis,
layout, simulation and equivalence.
Only SIGNOFF PASS signs a level off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, macros/ | the RTL and the SRAM models |
| tb/, tests/ | testbench, reference model, the slice's directed bench, latency and reset checks, mutant proofs |
| constraints/ | one SDC per level, both modes |
| flow/, tools/ | layout scripts; everything that names a tool |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, design review, constraints, integration, pin order, release |
| protocol/ | Murphi models |
| runs/ | the table of runs and their records |
