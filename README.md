# housefly-urr

housefly-urr is the session usage snapshot engine of an edge 5G user-plane
accelerator. It keeps the flow, rating-group and session usage counters of
1,024 PDU sessions in eight slices of 128 sessions, each with twelve 128x64
two-port SRAMs and two 64x28 descriptor SRAMs, accepts usage events on two
48-bit valid/ready streams, and sends snapshot records of one session at a
time on a 128-bit AXI4-Stream. It is built on ASAP7 with the core clock at
1.35 GHz (0.740 ns), in two levels: the hardened slice `urr_slice`, placed
eight times, and the top `urr_top`.

![urr_top routed, release 2.0, whose layout 2.1 keeps but for the wires of 19 nets](runs/images/urr_top_routed_2_0.png)

Release 3.0 adds `urr_top4`, the four-slice derivative for a chip with fewer
subscribers per engine: 512 sessions, still two events per cycle with
sessions spread evenly, the same ports and west-edge pins as `urr_top`, in a
358.884 x 178.00 um strip around four copies of the released slice. It is a
one-file wrapper that instantiates `urr_top` at `NUM_SLICES = 4`, on release
2.1's RTL. The eight-slice product stays release 2.1.

![urr_top4 routed, release 3.0 (layout top4-1d)](runs/images/urr_top4_routed.png)

## Status

Release 3.0 (`urr_top4`) is not signed off yet. signoff-8, `make signoff` in a
fresh clone of `c636a9a` (2 hours 9 minutes, runs/top4-1.rst), rebuilt the
slice, the 2.0 top and the 2.1 ECO with their digests, built `urr_top4` and
passed 21 of its 22 steps:

    SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL urr_top4 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every limit of `urr_top4` was met; the project's own hold goal (+5 ps) was
missed with +2.9 ps at the fast corner on one path of the west region. A hold
stage on the routed database followed (layout top4-1e, commit `bc9a91d`), and
sign-off's slack, clocks, electrical, placement and routing checks read +10.8
ps of hold and +56.4 ps of setup on it. A whole sign-off run of top4-1e and
`make signoff RELEASE=1` are still to run, so 3.0 stays open. The 3.0 figures
below are signoff-8's unless marked top4-1e.

Release 2.1 is signed off under the release bars: signoff-6, `make signoff
RELEASE=1` in a fresh clone of `129738e`, built 2.0's base of both levels
(the top with signoff-5's DEF digest), made the metal-only ECO of 2.1 on the
top's spares and ended `SIGNOFF PASS urr_slice` and `SIGNOFF PASS
urr_top_eco2`, with all 19 of its steps passing, in 3 hours 19 minutes
(runs/eco-2.rst). The figures of 2.1 below come from that run at `129738e`.
Main still builds 2.1 byte for byte: signoff-8 rebuilt the slice, the 2.0 top
and the 2.1 ECO'd top with their DEF digests (`29dc3647`, `be8091d6`,
`553e04e5`). 2.1 is 2.0 with
one change to the register port: the command of a `CMD` access that ends with
`RESET` never runs once the core is ready again (housefly-urr interface,
Resets). The change uses six spare cells and changes metal and vias up to M6
only; no cell is added, removed, moved or resized.

Release 2.0, the base layout of both levels, stays signed off by signoff-5
(`make signoff` in a fresh clone of `ee7af05`: `SIGNOFF PASS urr_slice` and
`SIGNOFF PASS urr_top`, 15 of 15 steps, runs/signoff-5.rst). Its RTL is
frozen at commit `e938356`. Releases 1.0 and 1.1 stay signed off by
signoff-3 (`SIGNOFF PASS` for `urr_slice`, `urr_top` and `urr_top_eco1`, 19 of
19 steps) and are rebuilt by `make signoff` in a clone of commit `057866c`.

## Targets and results

The 3.0 figures come from signoff-8 (runs/top4-1.rst, `make signoff` in a
fresh clone of commit `c636a9a`), the 2.1 figures from signoff-6
(runs/eco-2.rst, commit `129738e`), the 2.0 figures from signoff-5
(runs/signoff-5.rst, commit `ee7af05`).
The 1.x figures come from signoff-3 (runs/signoff-3.rst, commit `c2a8f9a`).
The flat and clock figures are our own scripts' (`make measure-top`, `make
measure-top4`) in those runs.

| target | specification | 1.x (slice; top of 1.1) | 2.0 (slice; top) | 2.1 (top) | 3.0 (`urr_top4`) | run |
|---|---|---|---|---|---|---|
| core clock | 0.740 ns at SS, 5% OCV, 20 ps setup uncertainty | sign-off setup +22.8 ps; +30.9 ps | +28.3 ps; +39.8 ps | +39.8 ps (sign-off) | sign-off setup +56.4 ps | signoff-3, signoff-5, signoff-6, signoff-8 |
| hold at FF, 8 ps uncertainty | closed | +9.0 ps; +3.4 ps | +10.3 ps; +7.5 ps | +7.5 ps | +2.9 ps (goal +5 ps missed); +10.8 ps on top4-1e | signoff-3, signoff-5, signoff-6, signoff-8 |
| flat timing across both levels | closed | hold +5.4 ps; setup +17.7 ps | hold +10.5 ps (spine to slice +60.6 ps); setup +24.3 ps | hold +10.5 ps (spine to slice +60.6 ps); setup +24.3 ps | hold +10.5 ps (spine to slice +54.3 ps); setup +24.3 ps | signoff-3, signoff-5, signoff-6, signoff-8 |
| throughput | at least 1.98 events per cycle | 2.000 | 2.000 | 2.000 | 2.000 over 512 sessions | bench, test=workload |
| event to charge, farthest slice | at most 11 cycles | 9 cycles | 9 cycles | as 2.0 (RTL of the core unchanged) | 9 cycles at every slice | make latency |
| slice starting utilization | 62% | 61.9% at floorplan | 61.9%, spares 0.42% of the core beside it | slice of 2.0 | slice of 2.0 | signoff-5, signoff-8 |
| channels between slices | at most 12 um | 9.83 um | 9.83 um | as 2.0 | 9.83 um | signoff-5, signoff-8 |
| clock insertion, skew (flat, slow) | 650 ps; 60 ps in a slice, 120 ps across | 580 ps; 26 ps; 106 ps | 574 ps; 26.5 ps; 91 ps | 574 ps; 26.5 ps; 91 ps | 446 ps; 26.5 ps; 74 ps | signoff-3, signoff-5, signoff-6, signoff-8 |
| clock-pin slew at TT | 60 ps | 42.0 ps; 57.1 ps | 36.0 ps; 47.4 ps | 47.4 ps | 23.4 ps (36.7 ps by our check) | signoff-3, signoff-5, signoff-6, signoff-8 |
| core port skew at SS | 37 ps | 34.0 ps (top) | 33.6 ps (top; 29.7 ps by our clock table) | 33.6 ps (29.7 ps by our clock table) | 22.5 ps (31.0 ps by our clock table) | signoff-3, signoff-5, signoff-6, signoff-8 |
| hold buffers, SLVT | under 7% of area; at most 35% | 5.3% and 12.9%; 2.2% and 9.8% | 5.7% and 11.3%; 2.8% and 9.0% (by count) | as 2.0 (no cell added) | 2.3% and 8.0% | signoff-5, signoff-8 |
| static IR drop (VDD / VSS) | 0.5% slice, 1.5% top | 0.209% / 0.224%; 1.03% / 1.07% | 0.300% / 0.317%; 1.198% / 1.332% | 1.198% / 1.332% | 0.742% / 0.535%; the slice at the derivative's activity 0.308% / 0.326% | signoff-3, signoff-5, signoff-6, signoff-8 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% | 100% and 100% | signoff-5, signoff-6, signoff-8 |
| mutants caught | 85% (control 70%) | slice 90% (95%); top 100% (95%) | slice 90% (95%); top 100% (100%), the control mutant of 1.x caught | 100% (100%) | 90% (85%) | signoff-3, signoff-5, signoff-6, signoff-8 |
| die area | 9,963 um2 slice, 125,245 um2 top | 9,962 and 125,244 um2 | 9,962 and 125,244 um2 | as 2.0 | 63,881 um2 (limit 63,883) | signoff-5, signoff-8 |
| cells | about 265,000 planned | 118,420 at synthesis, about 154,000 routed | 118,049 at synthesis (8 x 12,615 + 17,129), 160,054 routed (8 x 16,582 + 27,398) | as 2.0: 0 added, removed, moved or resized | 12,613 at synthesis (wrapper and top logic), 18,353 routed at the top | signoff-5, signoff-6, signoff-8 |
| spare cells (own goal 1% to 2% of cell area) |  | none | 289 (1.56%); 612 (1.58%), the 1.1 change fits within 50 um of the snapshot controller | 6 used, 606 free; the 1.1 change still fits within 50 um | 442 (1.61%), the 1.1 change fits within 50 um of the snapshot controller (289 free there) | signoff-5, signoff-6, signoff-8 |

The margins of 2.0 and 2.1 are the project's own goals inside the limits:
setup at least +20 ps and hold at least +5 ps at sign-off at both levels,
clock-pin slew at most 54 ps, core port skew at most 33 ps and flat hold on
every spine-to-slice path at least +5 ps. The core port skew goal is missed
by 0.6 ps by sign-off's measure: its core-clock port skew item reads 33.6 ps
in signoff-5 (and 33.6 ps in signoff-6), within the 37 ps limit, because it counts from
the port registers' mean arrival. Our clock table, which counts from the
spine's mean, reads 29.7 ps and passes the goal. Every other margin goal is
met in both runs.

The plan estimated about 265,000 cells. That figure was an area budget, not a
count of the function: the counters live in the 112 SRAMs, and the full
function at eight slices, the top of the RTL's range, synthesizes to 118,420
cells in 1.x and 118,049 in 2.0. The specification's overview explains the
difference and gives the corrected size. Nothing was cut or padded.

The die outlines are 162.54 x 61.29 um for the slice and 703.62 x 178.00 um
for the top. The specification's section on the floorplan derives them.

## Closed and open

Closed, release 1.0: the specification, interface and review table (doc/), the
RTL of both levels, the reference model, a self-checking testbench and a
directed slice bench, two Murphi protocol models (`make model`, outside CI),
synthesis and its equivalence proof without x allowances, and at both levels
the floorplan, power grid from its current, scan swap and stitch, placement,
the drawn clock trunk at the top, routing with 0 router markers, GDS, the
equivalence proof of the routed netlists, the scan shift simulation of every
chain, the hand-off views (`make handoff`) and the neighbours' pin order
(doc/pin_order.txt), flat timing across both levels, and proofs that the
slice's four surviving mutants change no output (`make mutant-proofs`).

Closed, release 1.1: the record sequence number, made as an ECO on the routed
1.0 top and signed off (signoff-3, at commit `057866c`).

Closed, release 2.0:

* The record sequence number in the RTL, the model and the bench proper, with
  its wrap test (`make sequence-wrap`) and its bad counter that must fail.
* The register port mended at its cause: slow `mgmt_clk` runs at 10 MHz and
  80 ns with core and mgmt resets in mid-command, which fail on 1.1's RTL and
  pass on 2.0's (`make slow-mgmt-sees-fix`) and catch the control mutant
  `u_mailbox_core.armed_q` that survived 1.x.
* Spare cells at both levels, kept through every repair and on no chain, with
  a report per routed level, a check that the 1.1 change fits the spares
  within 50 um of the snapshot controller, and that check failing with one
  spare in eight (`make spare-check spare-check-too-few`); the hand-off lists
  them.
* The top's placement timed with the latency that the tree will give each
  clock gate, so its repair is kept: placed setup +60.8 ps (signoff-5),
  within 5% of the period.
* The top's setup at sign-off: the formatter's head slot is a kept word, so
  `rpt_tready` reaches the output word through three cells, not eight
  (signoff-4 missed by 10.1 ps, signoff-5 met with +39.8 ps). The
  equivalence checker proved the new RTL equal to the netlist of the RTL
  frozen before.
* Drop-in: both outlines and the pin order of 1.x. The top's floorplan places
  every pin from doc/pin_order.txt (`make pin-order-check` passes).
* Both levels of 2.0 signed off from one `make signoff` (signoff-5), with
  every margin goal met, and our own goal checks each seen failing once on a
  broken copy of a routed top (runs/signoff-5.rst).

Closed, release 2.1:

* The register port's contract across a core reset: the command of an access
  that ends with `RESET` never runs once the core is ready again, and a
  completed command ends with `OK`, but for one that finished less than one
  `mgmt_clk` period before the reset (housefly-urr interface, Resets). The
  bench checks it from the ports at 250 MHz, 80 ns and 10 MHz; `make
  reset-contract-sees-fix` shows it failing on 2.0's RTL and passing on
  2.1's, and `make reset-contract-mutant` shows three faults of the new logic
  caught.
* A metal-only ECO stage on the spares (`make spare-eco`): gates of an edit
  list go onto the nearest free spare of their kind, pins move, and only the
  changed nets are routed again. It stops when no spare is within 40 um (`make
  spare-eco-too-far`). 2.1 uses six spares and moves five pins; the
  equivalence checker proves the routed netlist equal to the patched RTL.
* Sign-off's frozen check keeps 2.0's base layers, pins, pin order and outline,
  with 0 cells added, removed, moved or resized (19 nets rerouted).
* The spare report after the ECO, with the used spares and what remains, and
  the near check on what remains (`make spare-check-eco`).
* The layout tool's own commands of the flow sit behind hooks in tools/, and
  the rebuilt 2.0 top keeps signoff-5's DEF digest.
* The cause of the top's higher static drop in 2.0 (runs/eco-2.rst, Static
  drop of the top).

Closed, release 3.0 (`urr_top4`, the four-slice derivative):

* The wrapper and its design file; the bench and the reference model at four
  slices from bench defines, every eight-slice run unchanged; the drop path
  tested in mid-traffic from both streams beside sessions of the same low
  bits, with `DROP_COUNT`, every record and refused commands checked (`make
  drop-mutant` shows three faults of the steering caught); the latency bench
  watching every slice; a new directed test that catches the control mutant
  of the flip's forwarding (`make bench-top4`).
* The layout in its own outline (`make finish-top4`): the derived pin plan,
  M5 straps from the channel with every channel rail fed at both ends, chains
  4 to 7 through the top's own flops, the clock tree's leaves split and kept
  by their registers, the slice clock pins delayed to the leaves' mean, the
  routed repair's rounds listed (runs/top4-1.rst). The derivative is built
  only around the released slice (`make check-slice-digest`).
* The released slice's power and drop at the derivative's activity (24.96
  mW, 0.308% / 0.326%), which loads the top's drop analysis.
* The own checks of the derivative: hand-off views, pin order against the
  plan, scan shift through all nine chains, flat timing and clock table,
  clock slew, cell shares, spares, the routed netlist's equivalence.
* The review of the derivative's plan and sections, with its nine cases
  (doc/design_review.rst, Four-slice derivative).
* The layout tool's remaining own options behind tools/ hooks, with the
  rebuilt slice (`29dc3647`), 2.0 top (`be8091d6`) and 2.1 ECO'd top
  (`553e04e5`) unchanged, and one GDS rule for the levels and both ECOs.

Open: signoff/pending holds no item, since top4-1e meets the hold goal by
sign-off's slack check. Release 3.0 stays open until a whole sign-off run of
top4-1e and `make signoff RELEASE=1` from a clean clone pass; the figures of
`urr_top4` in runs/signoff.csv are signoff-8's (top4-1d) and must be recorded
again by the whole run first.

Noticed and left as they are:

* The core port skew goal of 33 ps is missed by 0.6 ps by sign-off's measure
  (33.6 ps), and met by our clock table's (29.7 ps); see Targets and results.
* The top's static drop of 2.0 stays in 2.1 (1.198% / 1.332%, limit 1.5%).
  Its cause is leaf clock buffers stacked in the channel between slice
  columns 1 and 2; the next base layout should keep them from stacking there
  (runs/eco-2.rst).
* The ports cannot show when a `DESC_WRITE`, `DESC_READ` or `DROP_COUNT`
  finished in the core, so the bench checks the exception's one-period bound
  for snapshots only, and the contract runs use one seed at each period.
* No spare register was used by 2.1, so the ECO stage's handling of a new
  register (its clock leaf and scan link, given in the edit list) has not run.
* Six mutants of `urr_top4`'s draw survive (27 of 30, 17 of 20 control):
  an SRAM read gate stuck enabled (extra reads that nothing uses), a bit of
  the drop count's saturation value (2^28 drops), the flip's epoch term
  inverted in one slice (it swaps copies A and B alike for every operation,
  so every record is the same), a flow lane's merge match stuck at 1 (it
  adds the partner lane's report data, which is zero then), the core
  mailbox taking a request while executing (the mgmt side never raises one
  then) and the response gate's reset term (it shows only from a random
  power-on state). A test at the ports was tried for the merge and did not
  catch it.
* Chains 0 to 3 of `urr_top4` hold 3,019 flops and chains 4 to 7 1,486,
  because the RTL joins each slice's two chains into one port; shift time
  is set by the longer chains.
* The layout tool's picture scripts run in the GUI, whose exit code is
  always 0: the clock picture's rule fails on a missing file, and the spare
  pictures' rule only when its time-out ends it.
* The bench's twelve runs at eight slices take about 100 s together on this
  machine, over the 40 s that sign-off's bench rules suggest; sign-off's
  bench, gatesim and mutant checks pass.
* The bench reads `DROP_COUNT` in mid-traffic against an upper bound only,
  since the interface gives no time at which a drop is counted; after the
  streams stop it must equal the model's count.
* `urr_top4`'s floorplan, placement and grid scripts repeat parts of
  `urr_top`'s (region membership, the placement's repair steps, the grid's
  straps); the pin-plan placement and the clock helpers are shared.
* The hand-off of signoff-6 carried the 2.0 top's spare report beside the
  ECO'd top's views; `make signoff` now hands off the ECO'd top's report.
* The layout tool's timer, by default, times the inputs of a gate that carry
  one signal as switching together. In the flat top it applied that to one of
  eight identical slice copies only (runs/closure-hold.rst). Why the tool
  treats copy 0 differently is not known.
* The slice's four surviving mutants change no function at any port, which
  `make mutant-proofs` proves for functional mode from a zero start
  (runs/closure-findings.rst).
* The top's placement moves by tens of picoseconds with small changes of the
  spares' places or the slice's views (runs/signoff-4.rst).
* The top's routed repair now makes twelve rounds in its first pass, most of
  them undone, and takes about 15 minutes where it took 1 to 8. Its worst
  hold stays near -25 ps there, at the formatter's output word: `rpt_tready`
  now reaches it through three cells, and under the flow's port margin,
  which asks more hold at the ports than sign-off does, setup and hold fight
  over the same 130 endpoints. The later pass under sign-off's budgets ends
  at +12 ps of hold, and sign-off reads +7.5 ps (its worst hold elsewhere).

RTL freeze: the RTL of 1.0 was frozen at commit `f5cd852`, and release 1.1
changed it only through its ECO patch. The RTL of 2.0 was first frozen at
commit `7187a52`, and again at `e938356` after the formatter's kept head
slot, a change of structure that the equivalence checker proved equal to the
netlist of `7187a52`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off function checks (lock, design, bench, mutants) at both
levels of 2.0, on the 2.1 top and on `urr_top4` (with coverage), the record
sequence number's wrap test and its bad counter, the slow `mgmt_clk` runs on
release 1.1's RTL (`make slow-mgmt-sees-fix`, which takes 1.1 from the
history, so it needs a clone with its history) and the reset contract's runs
and mutants (`make reset-contract-sees-fix reset-contract-mutant`) beside the
flow at full size to GDS. The slice is built first and held to its released
digest; `urr_top4`'s layout then runs beside the eight-slice top's, with its
equivalence proof, `signoff run --early`, spare check and scan shift. After
the flow it runs the equivalence proof of each routed netlist, the scan shift
simulation, the mutant proofs, the floorplan and scan check, the placed and
routed slack checks, `signoff run --early` on each placed level, the
spare-cell checks, and the 2.1 ECO: the start's digest, `make spare-eco
spare-eco-too-far spare-check-eco eco-layers` and sign-off's frozen check on
the ECO'd top. It ends with `ci: N passed, N failed`. On a clean clone of
`22b2e81` with an empty HOME and no other run on the machine it took 60
minutes and passed 30 of 31 steps: `urr_top4`'s early sign-off ran before the
function job had written its design file. The commit after it writes the
design files before the jobs start, and that early run then passed by hand on
the same clone; the whole CI was not timed again. The time is set by the
function job, which runs seven sign-off and bench steps one after the other
(slice 8, eight-slice top 10, 2.1 top 11, sequence wrap 12, register port 2
and 10, `urr_top4` 8 minutes), over the 30-minute aim; the flow of both tops
side by side took 30 minutes of it (the eight-slice top's layout 1,804 s, the
derivative's 601 s beside it).

`make signoff`, outside CI, builds the slice from the RTL to GDS and checks
its released digest, builds `urr_top4` around it, runs the placed and routed
slack checks and the spare-cell checks, and then runs a whole `signoff run
--record` on the slice and then on `urr_top4` (`RELEASE=1` applies the
release bars, under which the figures are compared with runs/signoff.csv).
Beside those two runs it rebuilds the 2.0 top and the 2.1 ECO and checks
both DEF digests, builds the hand-off views of the slice and `urr_top4`,
compares `urr_top4`'s pin order with its plan, and runs our own checks:
`make scan-shift-slice scan-shift-top4`, `make mutant-proofs`, `make
measure-slice measure-top4`, `make bench-top4` (every run at four slices in
both simulators, latency, reset-x and the reset contract), `make
sequence-wrap sequence-wrap-bad-counter`, `make slow-mgmt-sees-fix` and
`make reset-contract-sees-fix reset-contract-mutant`. It ends with
`signoff: N passed, N failed` and the two verdict lines. signoff-8 took 2
hours 9 minutes on this machine: the slice's sign-off run 34 minutes and
`urr_top4`'s 83 minutes (its DRC deck about 70 minutes on four threads),
with the 2.0 top's rebuild (24 minutes) and the own checks beside them.
Each release is rebuilt by `make signoff` in a clone of its commit
(doc/release.rst, Rebuilding a release). Other targets: `make synth`, `make
place`, `make finish`, `make finish-top4`, `make handoff`, `make
handoff-top4`, `make pin-order-check`, `make pin-order-check-top4`, `make
spare-report`, `make spare-pictures`, `make spare-check-top4`, `make
mutant-proofs`, `make bench` (both simulators), `make bench-eco` (every run
of the 2.1 top's design file on its RTL), `make bench-top4`, `make latency`,
`make model`, and `make eco`, the 1.1 ECO stage that adds new cells.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Python 3, git and patch (for release 1.1's RTL), Yosys with its ABC
for `make mutant-proofs`, rumur for `make model`, and the four tools that
tools/README.rst names for synthesis, layout, simulation and equivalence.
Only SIGNOFF PASS signs a level off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, macros/ | the RTL and the SRAM models |
| tb/, tests/ | testbench, reference model, the slice's directed bench, the sequence number's wrap test, latency and reset checks, mutant proofs |
| constraints/ | one SDC per level, both modes |
| flow/, tools/ | layout scripts of the slice and both tops (flow/urr_top4/ for the derivative, with the released slice's digest), spare cells and the ECO stages; everything that names a tool |
| eco/ | release 2.1's RTL patch and edit list, the digests of the 2.0 and 2.1 tops, and the rules that apply the patch to a copy and write the ECO's and the derivative's design files |
| designs/ | design files of the slice, of the slice at the derivative's activity, and of `urr_top4` |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, design review, constraints, integration, pin order, releases |
| protocol/ | Murphi models |
| runs/ | the table of runs and their records |
