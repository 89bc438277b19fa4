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

Release 1.0 (both levels) and release 1.1 (the top with a record sequence
number in every header, made as an ECO on the routed 1.0 top) are signed off,
and every check of our own passes. signoff-3, `make signoff` from a fresh clone
of commit `c2a8f9a`, built both levels of 1.0 from the RTL to GDS, ran the ECO
of 1.1 on the routed 1.0 top, and ended `SIGNOFF PASS urr_slice`,
`SIGNOFF PASS urr_top` and `SIGNOFF PASS urr_top_eco1`, with the scan shift,
four-state reset, hand-off, pin order, flat timing, clock table, clock slew,
utilization and cell-share checks of both tops passing, 19 of 19 steps
(runs/signoff-3.rst). Its 1.0 figures and pictures equal those of release-1,
which also passed the release bars; 1.1 has had no run under those bars. The
ECO's frozen check passes within its own goals (0 cells moved, 137 added, 16
removed, 9 resized, 261 nets rerouted). One item of our own stays
listed in signoff/pending: the top's placement misses setup with ideal clocks
before the tree and repair.

## Targets and results

The figures come from signoff-3 (runs/signoff-3.rst): `make signoff` in a
fresh clone of commit `c2a8f9a`, which built both levels from the RTL, ran the
1.1 ECO and a whole sign-off run on the slice, the 1.0 top and the 1.1 top.
The 1.0 figures are the same as those of release-1 and signoff-2. The flat and
clock figures are our own scripts' (`make measure-top`, `make
measure-top-eco1`) in signoff-3.

| target | specification | 1.0 (slice; top) | 1.1 top | run |
|---|---|---|---|---|
| core clock | 0.740 ns at SS, 5% OCV, 20 ps setup uncertainty | sign-off setup +22.8 ps; +28.0 ps | +30.9 ps | signoff-3 |
| hold at FF, 8 ps uncertainty | closed | sign-off hold +9.0 ps; +3.4 ps | +3.4 ps | signoff-3 |
| flat timing, every spine-to-slice path, both modes | closed | hold +5.4 ps at FF (spine to slice +58.7 ps, slice to spine +69.4 ps); setup +17.3 ps at SS | hold +5.4 ps (spine to slice +58.9 ps); setup +17.7 ps | signoff-3 |
| throughput | at least 1.98 events per cycle | 2.000 | 2.000 | bench, test=workload |
| event to charge, farthest slice | at most 11 cycles | 9 cycles | unchanged | make latency |
| slice starting utilization | 62% | 61.9% at floorplan | unchanged | signoff-3 |
| channels between slices | at most 12 um | 9.83 um | unchanged | signoff-3 |
| clock insertion, skew (flat, slow) | 650 ps; 60 ps in a slice, 120 ps across | 578 ps; 26 ps; 104 ps | 580 ps; 26 ps; 106 ps | signoff-3 |
| clock-pin slew at TT | 60 ps | 42.0 ps; 54.0 ps | 57.1 ps | signoff-3 |
| hold buffers, SLVT | under 7% of area; at most 35% | 5.3% and 12.9%; 2.2% and 9.8% | 2.2% and 9.8% | signoff-3 |
| static IR drop | 0.5% slice, 1.5% top | 0.209% / 0.224%; 1.03% / 0.95% (VDD / VSS) | 1.03% / 1.07% | signoff-3 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | signoff-3 |
| mutants caught | 85% (control 70%) | slice 90% (95%) with its directed bench, 86.7% at release; top 100% (95%); the slice's four survivors proved to change no output | 100% (95%), the same control survivor | signoff-3, `make mutant-proofs` |
| die area | 9,963 um2 slice, 125,245 um2 top | 9,962 and 125,244 um2 | 125,244 um2 | signoff-3 |
| cells | about 265,000 planned | 118,420 at synthesis (8 x 12,629 + 17,388), about 154,000 routed (8 x 16,012 + 25,985) | 26,106 routed at the top (137 added, 16 removed) | signoff-3 |
| ECO (own goals) | cells moved 0, added 200, removed 32, resized 20, nets rerouted 400 at most | | 0 moved, 137 added, 16 removed, 9 resized, 261 nets rerouted | signoff-3 |

The plan estimated about 265,000 cells. That figure was an area budget, not a
count of the function: the counters live in the 112 SRAMs, and the full
function at eight slices, the top of the RTL's range, synthesizes to 118,420
cells. The specification's overview explains the difference and gives the
corrected size. Nothing was cut or padded.

The die outlines are 162.54 x 61.29 um for the slice and 703.62 x 178.00 um
for the top. The specification's section on the floorplan derives them.

## Closed and open

Closed, release 1.0: the specification, interface and review table (doc/), the
RTL of both levels, the reference model, a ten-run self-checking testbench and
a directed slice bench, two Murphi protocol models (`make model`, outside CI),
synthesis and its equivalence proof without x allowances, and at both levels
the floorplan, power grid from its current, scan swap and stitch, placement,
the drawn clock trunk at the top, routing with 0 router markers, GDS, the
equivalence proof of the routed netlists, the scan shift simulation of every
chain, the hand-off views (`make handoff`) and the neighbours' pin order
(doc/pin_order.txt), flat timing across both levels with hold closed on every
spine-to-slice path, and proofs that the slice's four surviving mutants change
no output (`make mutant-proofs`). Both levels pass sign-off under the release
bars (doc/release.rst).

Closed, release 1.1: the record sequence number as a patch in eco/ (RTL, model,
bench, a wrap test over 65,542 records), a bench that fails on the 1.0 RTL and
passes on the patched one, the ECO stage on the routed 1.0 top (`make eco1`)
within its own goals (0 cells moved), both equivalence proofs of the ECO
(synthesized and routed netlist against the patched RTL), the scan shift of
every chain, the four-state reset check and every flat measurement on the
ECO'd top, and its hand-off views with the pin order unchanged. The ECO'd top
passes a whole sign-off run (`SIGNOFF PASS urr_top_eco1`).

`make signoff` passes end to end from a fresh clone (signoff-3), and rebuilds
the 1.0 databases byte for byte. The closure classes have run records in runs/
(grid-1, clock-1, hold-1, findings-1, release-1, signoff-2, eco-1, signoff-3).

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
  6 ps of their limits, the ECO'd top's within 3.0 and 2.9 ps, and the
  slice's mutant figure at release is 26 of 30 against a bar of 25.5. The four
  slice mutants that survive change no function at any port, which `make
  mutant-proofs` proves for functional mode from a zero start; mutant 94's
  proof is made on a pair of lanes (runs/closure-findings.rst).
* The top's control mutant `u_mailbox_core.armed_q` inverted (number 92 in
  1.0, 93 in 1.1) survives at both tops. The request synchronizer leaves a core reset at 0, so
  `armed_q` is set at once and its guard against a request still up after
  the reset does nothing; the mgmt side drops such a request long before the
  core is ready at the specified 250 MHz `mgmt_clk`, so no test at that clock
  can see it. A probe with an 80 ns `mgmt_clk`, outside the interface, ran a
  `DESC_WRITE` twice. The mend, a synchronizer reset to 1, changes frozen RTL
  and waits for a later release (doc/release.rst).
* The ECO's first route, with every other net's wires held, read slow-corner
  setup -129.4 ps; closure rests on the repair rounds, the last of which swaps
  cell flavours (-11.5 ps to +26.8 ps in the flow's own timing). The route
  session itself is untimed (runs/eco-1.rst).
* The ECO's goals (cells added, removed, resized, nets rerouted) are the
  project's own, set from the size of the patch; only 0 cells moved comes from
  the change's own terms.

RTL freeze: the RTL of 1.0 is frozen at commit `f5cd852`. Release 1.1 changes
it only through the patch in eco/, applied to a copy.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off function checks (lock, design, bench, mutants) at both
levels and on the ECO'd top's patched RTL beside the flow at full size to GDS,
then the equivalence proof of each routed netlist, the scan shift simulation,
the mutant proofs, the floorplan and scan check, the placed and routed slack
checks and `signoff run --early` on each placed level, then the ECO of 1.1 on
the routed top with both its equivalence proofs, its scan shift, the wrap test
and the check that the bench sees the change, and ends with `ci: N passed, N
failed`. It passed 18 of 18 in 44 minutes on a clean clone
of `2dc9d7c` with an empty HOME, on a machine with 15 cores at 2.0 GHz that
was running signoff-3 at the same time, which misses the aim of 30 minutes.
On the earlier machine it passed 18 of 18 in 20 minutes (`b8c7300`).

`make signoff`, outside CI, rebuilds both levels of 1.0 from the RTL to GDS,
runs the ECO of 1.1 on the routed top and its equivalence proofs, runs a whole
`signoff run --record` on the slice, the 1.0 top and the ECO'd top in turn
(`RELEASE=1` applies the release bars), builds the hand-off views of both tops
(`make handoff`) and compares the committed pin order with each routed top's,
then runs our own checks: `make scan-shift-slice scan-shift-top`, `make
reset-x`, `make mutant-proofs`, `make measure-slice`, `make measure-top`, and
on the ECO'd top `make eco-bench-sees-change`, `make eco-wrap
eco-wrap-bad-counter`, `make eco-reset-x`, `make scan-shift-top-eco1` and
`make measure-top-eco1`. It ends with `signoff: N passed, N failed` and the
three verdict lines. From a fresh clone it took
314 minutes (signoff-3) on a machine with 15 cores at 2.0 GHz: 14 to build
both levels, 9 for the ECO, 26 for the slice's sign-off run, 125 and 115 for
the two tops', and 25 for our own checks. signoff-2 took 95 minutes for 1.0
alone on a faster machine. Other targets: `make synth`, `make place`,
`make finish`, `make eco1`, `make handoff`, `make pin-order`, `make
mutant-proofs`, `make bench` (both simulators), `make eco-bench`, `make
latency`, `make model`.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Python 3, Yosys with its ABC for `make mutant-proofs`, rumur for
`make model`, patch for the 1.1 sources, and the four tools that
tools/README.rst names for synthesis, layout, simulation and equivalence.
Only SIGNOFF PASS signs a level off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, macros/ | the RTL and the SRAM models |
| tb/, tests/ | testbench, reference model, the slice's directed bench, latency and reset checks, mutant proofs |
| constraints/ | one SDC per level, both modes |
| flow/, tools/ | layout scripts; everything that names a tool |
| eco/ | release 1.1: the patches to a copy of the RTL, model and bench, and their make rules |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, design review, constraints, integration, pin order, release |
| protocol/ | Murphi models |
| runs/ | the table of runs and their records |
