# housefly-urr

housefly-urr is the session usage snapshot engine of an edge 5G user-plane
accelerator. It keeps the flow, rating-group and session usage counters of
1,024 PDU sessions in eight slices of 128 sessions, each with twelve 128x64
two-port SRAMs and two 64x28 descriptor SRAMs, accepts usage events on two
48-bit valid/ready streams, and sends snapshot records of one session at a
time on a 128-bit AXI4-Stream. It is built on ASAP7 with the core clock at
1.35 GHz (0.740 ns), in two levels: the hardened slice `urr_slice`, placed
eight times, and the top `urr_top`.

![urr_top routed, release 2.2 (layout resp-1)](runs/images/urr_top_routed_resp_1.png)

Release 2.2 is the eight-slice product: release 2.1's function with resets
that take hold at once (each reset input clears its synchronizer
asynchronously, and no port transfers after the first edge that samples the
input low), in a new layout of the top around the released slice. Release
3.0 adds `urr_top4`, the four-slice derivative for a chip with fewer
subscribers per engine: 512 sessions, still two events per cycle with
sessions spread evenly, the same ports and west-edge pins as `urr_top`, in a
358.884 x 178.00 um strip around four copies of the released slice. It is a
one-file wrapper that instantiates `urr_top` at `NUM_SLICES = 4`, on 2.2's
RTL.

![urr_top4 routed, release 3.0 (layout top4-4)](runs/images/urr_top4_routed_top4_4.png)

## Status

Releases 2.2 (`urr_top`) and 3.0 (`urr_top4`) are signed off by
signoff-10, one `make signoff` in a fresh clone of `22c09dc`
(runs/resp-1.rst). It rebuilt the slice with its released DEF digest
(`29dc3647`), the eight-slice top as layout resp-1 (`f1569358`) and
`urr_top4` as layout top4-4 (`7998244e`), and gave:

    SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS urr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS urr_top4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 25 passed, 0 failed

Every own check of that run passed, `make measure-top`'s clock table among
them: the slices' shared output hold budget (`-min -60` ps on
the response ports) holds at every position of both tops, which allow -44.2
and -22.8 ps. Every own margin goal of both releases is met; the eight-slice
top's sign-off hold, +5.8 ps, is 0.8 ps over its goal. No run under the
release bars (`RELEASE=1`) has been made for 2.2 or 3.0.

Releases 2.1 and 2.0 stay signed off by signoff-6 (`make signoff RELEASE=1`
in a fresh clone of `129738e`, `SIGNOFF PASS urr_slice` and `SIGNOFF PASS
urr_top_eco2`, runs/eco-2.rst) and signoff-5 (`SIGNOFF PASS urr_slice` and
`SIGNOFF PASS urr_top`, runs/signoff-5.rst). Main no longer builds their
tops, since the RTL changed: `make signoff` in a clone of `3c2fb5c` rebuilds
the 2.0 top and the 2.1 ECO'd top with their DEF digests (`be8091d6`,
`553e04e5`), as signoff-8 did. 2.1 is 2.0 with one change to the register
port: the command of a `CMD` access that ends with `RESET` never runs once
the core is ready again (housefly-urr interface, Resets). Releases 1.0 and
1.1 stay signed off by signoff-3 and are rebuilt by `make signoff` in a clone
of commit `057866c`.

## Targets and results

The 2.2 and 3.0 figures come from signoff-10 (runs/resp-1.rst, `make
signoff` in a fresh clone of commit `22c09dc`), the 2.1 figures from
signoff-6 (runs/eco-2.rst, commit `129738e`), the 2.0 figures from signoff-5
(runs/signoff-5.rst, commit `ee7af05`), the 1.x figures from signoff-3
(runs/signoff-3.rst, commit `c2a8f9a`). The flat and clock figures are our
own scripts' (`make measure-top`, `make measure-top4`) in those runs.

| target | specification | 1.x (slice; top of 1.1) | 2.0 (slice; top) | 2.1 (top) | 2.2 (top) | 3.0 (`urr_top4`) | run |
|---|---|---|---|---|---|---|---|
| core clock | 0.740 ns at SS, 5% OCV, 20 ps setup uncertainty | sign-off setup +22.8 ps; +30.9 ps | +28.3 ps; +39.8 ps | +39.8 ps (sign-off) | +28.6 ps (shift +81.0 ps) | +81.5 ps (shift +150.8 ps) | signoff-3, -5, -6, -10 |
| hold at FF, 8 ps uncertainty | closed | +9.0 ps; +3.4 ps | +10.3 ps; +7.5 ps | +7.5 ps | +5.8 ps | +16.4 ps | signoff-3, -5, -6, -10 |
| flat timing across both levels | closed | hold +5.4 ps; setup +17.7 ps | hold +10.5 ps (spine to slice +60.6 ps); setup +24.3 ps | as 2.0 | hold +10.5 ps (spine to slice +52.0 ps); setup +24.3 ps | hold +10.5 ps (spine to slice +61.4 ps); setup +24.3 ps | signoff-3, -5, -6, -10 |
| throughput | at least 1.98 events per cycle | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 over 512 sessions | bench, test=workload |
| event to charge, farthest slice | at most 11 cycles | 9 cycles | 9 cycles | as 2.0 | as 2.0 (event path unchanged) | 9 cycles at every slice | make latency |
| slice starting utilization | 62% | 61.9% at floorplan | 61.9%, spares 0.42% of the core beside it | slice of 2.0 | slice of 2.0 | slice of 2.0 | signoff-5, -10 |
| channels between slices | at most 12 um | 9.83 um | 9.83 um | as 2.0 | 9.83 um | 9.83 um | signoff-5, -10 |
| clock insertion, skew (flat, slow) | 650 ps; 60 ps in a slice, 120 ps across | 580 ps; 26 ps; 106 ps | 574 ps; 26.5 ps; 91 ps | 574 ps; 26.5 ps; 91 ps | 557 ps; 26.5 ps; 69.2 ps | 409 ps; 26.5 ps; 66.7 ps | signoff-3, -5, -6, -10 |
| clock-pin slew at TT | 60 ps | 42.0 ps; 57.1 ps | 36.0 ps; 47.4 ps | 47.4 ps | 43.3 ps (42.7 ps by our check) | 25.0 ps (36.7 ps by our check) | signoff-3, -5, -6, -10 |
| core port skew at SS | 37 ps | 34.0 ps (top) | 33.6 ps (top; 29.7 ps by our clock table) | 33.6 ps (29.7 ps by our clock table) | 10.5 ps; 10.7 ps at FF (9.2 ps by our clock table) | 27.6 ps; 30.3 ps at FF (23.3 ps by our clock table) | signoff-3, -5, -6, -10 |
| hold buffers, SLVT | under 7% of area; at most 35% | 5.3% and 12.9%; 2.2% and 9.8% | 5.7% and 11.3%; 2.8% and 9.0% (by count) | as 2.0 (no cell added) | 2.5% and 9.5% | 4.2% and 9.2% | signoff-5, -10 |
| static IR drop (VDD / VSS) | 0.5% slice, 1.5% top | 0.209% / 0.224%; 1.03% / 1.07% | 0.300% / 0.317%; 1.198% / 1.332% | 1.198% / 1.332% | 0.779% / 0.848% | 0.490% / 0.517% | signoff-3, -5, -6, -10 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% | 100% and 100% | 100% and 100% | signoff-5, -6, -10 |
| mutants caught | 85% (control 70%) | slice 90% (95%); top 100% (95%) | slice 90% (95%); top 100% (100%) | 100% (100%) | 100% (100%) | 90% (85%) | signoff-3, -5, -6, -10 |
| die area | 9,963 um2 slice, 125,245 um2 top | 9,962 and 125,244 um2 | 9,962 and 125,244 um2 | as 2.0 | 125,244 um2 | 63,881 um2 (limit 63,883) | signoff-5, -10 |
| cells | about 265,000 planned | 118,420 at synthesis, about 154,000 routed | 118,049 at synthesis (8 x 12,615 + 17,129), 160,054 routed (8 x 16,582 + 27,398) | as 2.0: 0 added, removed, moved or resized | 118,091 at synthesis (8 x 12,615 + 17,171), 159,296 routed (8 x 16,582 + 26,640) | 12,604 at synthesis (wrapper and top logic), 19,630 routed at the top | signoff-5, -6, -10 |
| spare cells (own goal 1% to 2% of cell area) |  | none | 289 (1.56%); 612 (1.58%), the 1.1 change fits within 50 um of the snapshot controller | 6 used, 606 free | 629 (1.62%), the 1.1 change fits within 50 um of the snapshot controller | 442 (1.58%), the same | signoff-5, -6, -10 |

The margins are the project's own goals inside the limits: setup at least
+20 ps and hold at least +5 ps at sign-off at every level, clock-pin slew at
most 54 ps, core port skew at most 33 ps and flat hold on every
spine-to-slice path at least +5 ps. 2.2 meets every one of them. In 2.0 and
2.1 the core port skew goal was missed by 0.6 ps by sign-off's measure
(33.6 ps, within the 37 ps limit) and met by our clock table's (29.7 ps).

The plan estimated about 265,000 cells. That figure was an area budget, not a
count of the function: the counters live in the 112 SRAMs, and the full
function at eight slices, the top of the RTL's range, synthesizes to 118,420
cells in 1.x and 118,049 in 2.0. The specification's overview explains the
difference and gives the corrected size. Nothing was cut or padded.

The die outlines are 162.54 x 61.29 um for the slice, 703.62 x 178.00 um
for the top and 358.884 x 178.00 um for `urr_top4`. The specification's section on the floorplan derives them.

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
  (`553e04e5`) unchanged at `3c2fb5c`.

Closed, release 2.2 (and the same in `urr_top4`):

* Resets that take hold at once: each reset input clears its two-flop
  synchronizer (`urr_reset_sync`) asynchronously, the core's reset pipelines
  are emptied by its output and, but for the slices', gated by it, so every
  register of the top is in reset from the first edge that samples the input
  low and each slice from the next; the release stays synchronous, stretched
  and of one depth. The four synchronizer flops are the only ones with an
  asynchronous clear and are on no chain (floorplan check and scan shift
  allow exactly those four).
* The bench checks it at the ports in the `resets_min` run (both streams
  valid every cycle and a record streaming at a 4-cycle core reset; a `CMD`
  write and a `DESC_READ` at 12 offsets on the first mgmt edges of a reset),
  and `make reset-edges-sees-fix` shows it failing on the late resets of
  `3c2fb5c` with edge errors alone (17 core, 7 mgmt).
* The reset inputs' exception and its reason: one core period through the
  synchronizers' clear arcs to every register that the fall reaches, no hold
  or removal check; the synchronizer's release gets four cycles across the
  strip, proved by an SBY k-induction that finds a counterexample with a
  stretch of 2 cycles (`make reset-release-proof`).
* 2.1's register-port change is in the RTL itself; every top bench run checks
  its contract, and the ECO rules of 2.1 left the build (Use, below).
* Routed setup and hold of the shift mode at both corners for every routed
  level and every stage that changes a routed database, and CI's routed gate
  failing on either mode (`make routed-figures-bad`). The top's routed repair
  now really repairs the shift mode's scan paths, followed by a last func
  round.
* The interface and the specification: the resets as mended, and the nine
  gaps at the ports and registers (the direction bit, unlisted register bits,
  when a drop is counted, `STATUS` bit 8 after a mgmt reset and against a
  write of 1, a finished record in the formatter at a core reset, zero result
  data with `REFUSED` or `RESET`, the `RESET` end two cycles after the
  request, the first access after a mgmt reset).
* The slices' shared output hold budget (`-min -60` ps on the response ports
  and `init_done`) kept at every position of both tops: each column's
  response capture registers hang on a leaf of their own on the column's
  clock tap, delayed to the slices' mean (runs/resp-1.rst). Our clock table
  finds -44.2 ps allowed in the eight-slice top (-93.8 ps before, at slices 4
  and 5) and -22.8 ps in `urr_top4`; the integration notes give the
  delivered layouts' figures.
* One whole `make signoff` (signoff-10, at `22c09dc`) passed every level and
  every own check, with both tops' layouts made again.

Open:

* No run under the release bars has been made for 2.2 or 3.0.
* signoff/pending holds no item.

Noticed and left as they are:

* The top's static drop of 2.0 and 2.1 (1.198% / 1.332%, limit 1.5%) came
  from leaf clock buffers stacked in the channel between slice columns 1 and
  2 (runs/eco-2.rst). 2.2's layout reads 0.779% / 0.848%; the flow still
  does not keep the leaf buffers from stacking (runs/resp-1.rst, the clock
  picture).
* Synthesis first warned (SV-265) that the gated reset at each slice's
  `rst_n` meets two registers switching on one clock edge; the reset release
  proof shows that no reachable state gives a pulse there. The slices'
  pipelines are now ungated, and the warning is gone.
* The check that the scan shift script added for the reset synchronizers
  (exactly four, none on a chain) has not been seen failing on a bad
  netlist; the off-chain check beside it failed on the first netlist with
  the synchronizers, before they were allowed.
* The interface now gives the time at which `DROP_COUNT` counts a drop, but
  the bench still reads it in mid-traffic against an upper bound only (after
  the streams stop it must equal the model's count). The interface items on
  `DROP_COUNT`'s timing and on a finished record lost at a core reset were
  checked against the RTL by reading, not by a simulation.
* The specification's four handshake steps of the mailbox still leave out
  the refill check after a fall of `core_ready`, which the interface gives;
  the review table (doc/design_review.rst) still says an access "completes
  at once"; a few sentences of the interface name releases.
* With the clears acting at once, a glitch shorter than the minimum low time
  resets a domain; the integration notes ask for glitch-free reset nets, and
  the specification no longer derives the 4-cycle minimum from the
  synchronizer.
* The ports cannot show when a `DESC_WRITE`, `DESC_READ` or `DROP_COUNT`
  finished in the core, so the bench checks the exception's one-period bound
  for snapshots only, and the contract runs use one seed at each period.
* No spare register was used by 2.1, so the ECO stage's handling of a new
  register (its clock leaf and scan link, given in the edit list) has not run.
* Six mutants of `urr_top4`'s draw in signoff-10 survived (27 of 30 and 17
  of 20 control caught, 2 of each proved equivalent): an SRAM read gate
  stuck enabled (extra reads that nothing uses), a bit of the drop count's
  saturation value (2^28 drops), the flip's epoch term inverted in one slice
  (it swaps copies A and B alike for every operation, so every record is the
  same), and among the controls a flow lane's merge match stuck at 1, the
  core mailbox taking a request while executing, and the response gate's
  reset term. The bench has no test yet that catches them; signoff-8's draw
  had left six, these three controls among them.
* Chains 0 to 3 of `urr_top4` hold 3,019 flops and chains 4 to 7 1,486 (1,484),
  because the RTL joins each slice's two chains into one port; shift time
  is set by the longer chains.
* The layout tool's picture scripts run in the GUI, whose exit code is
  always 0: the clock picture's rule fails on a missing file, and the spare
  pictures' rule only when its time-out ends it.
* The bench's twelve runs at eight slices take about 128 s together on this
  machine, over the 40 s that sign-off's bench rules suggest; sign-off's
  bench, gatesim and mutant checks pass.
* `urr_top4`'s floorplan, placement and grid scripts repeat parts of
  `urr_top`'s (region membership, the placement's repair steps, the grid's
  straps); the pin-plan placement and the clock helpers are shared.
* The layout tool's timer, by default, times the inputs of a gate that carry
  one signal as switching together. In the flat top it applied that to one of
  eight identical slice copies only (runs/closure-hold.rst). Why the tool
  treats copy 0 differently is not known.
* The slice's four surviving mutants change no function at any port, which
  `make mutant-proofs` proves for functional mode from a zero start
  (runs/closure-findings.rst).
* The top's placement moves by tens of picoseconds with small changes of the
  spares' places or the slice's views (runs/signoff-4.rst).
* The top's routed repair makes many rounds in its first pass, most of them
  undone (resp-1: 9 rounds, 4 kept, about 3 minutes): under the flow's port
  margin, which asks more hold at the ports than sign-off does, setup and
  hold fight over the formatter's output word. The later rounds under
  sign-off's budgets end at +25.5 ps of setup and +12.0 ps of hold, and
  sign-off reads +28.6 / +5.8 ps: its hold is 6.2 ps under the flow's, on
  the uplink ingress registers to the steering FIFO of slice 1, whose clocks
  part at the trunk's centre (reset-1e: 3.0 ps under).
* The response leaves' delay buffers step in units of about 20 to 50 ps, so
  a leaf ends within 10 ps under the slices' mean or up to one step over it
  (column 2's column leaf: 13.6 ps over at the slow corner).

RTL freeze: the RTL of 1.0 was frozen at commit `f5cd852`, and release 1.1
changed it only through its ECO patch. The RTL of 2.0 was first frozen at
commit `7187a52`, and again at `e938356` after the formatter's kept head
slot, a change of structure that the equivalence checker proved equal to the
netlist of `7187a52`. The RTL of 2.2 and 3.0 is that of `d8fbfc3` (2.1's
change and the reset mend); only the bench and the layout scripts changed
after it.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off function checks (lock, design, bench, mutants) on the
slice, the eight-slice top and `urr_top4` (with coverage), the record
sequence number's wrap test and its bad counter, the slow `mgmt_clk` runs on
release 1.1's RTL (`make slow-mgmt-sees-fix`), the reset contract's runs on
release 2.0's RTL and its mutants (`make reset-contract-sees-fix
reset-contract-mutant`), the reset release proof (`make
reset-release-proof`) and the reset edge test on the late resets of
`3c2fb5c` (`make reset-edges-sees-fix`); the tests on old RTL take it from
the history, so they need a clone with its history. Beside them runs the flow
at full size to GDS. The slice is built first and held to its released
digest; `urr_top4`'s layout then runs beside the eight-slice top's, with its
equivalence proof, `signoff run --early`, spare check and scan shift. After
the flow it runs the equivalence proof of each routed netlist, the scan shift
simulation, the mutant proofs, the floorplan and scan check, the placed and
routed slack checks (the routed one in func and scan shift, with `make
routed-figures-bad` showing it fail on a shift hold miss and on a missing
shift line), `signoff run --early` on each placed level and the spare-cell
checks. It ends with `ci: N passed, N failed`. On a clean clone of
`22c09dc` with an empty HOME, beside the sign-off run signoff-10, it passed
27 of 27 steps in 35 minutes. The function job sets the time: its eight
steps run one after the other (slice 280 s, eight-slice top 439 s,
sequence wrap 270 s, register port 134 s and 510 s, `urr_top4` 448 s), over
the 30-minute aim,
while the flow of all three levels took 15 minutes (the eight-slice top's
layout 484 s, the derivative's 323 s beside it).

`make signoff`, outside CI, builds the slice from the RTL to GDS and checks
its released digest, builds the eight-slice top and `urr_top4` around it,
runs the placed and routed slack checks and the spare-cell checks, and then
runs a whole `signoff run --record` on the slice, the eight-slice top and
`urr_top4`, one after the other (`RELEASE=1` applies the release bars, under
which the figures are compared with runs/signoff.csv). Beside those runs it
builds the hand-off views of the slice and both tops, compares both tops' pin
orders with their plans, and runs our own checks: `make scan-shift-slice
scan-shift-top scan-shift-top4`, `make mutant-proofs`, `make measure-slice
measure-top measure-top4`, `make bench-top4` (every run at four slices in
both simulators, latency, reset-x and the reset contract), `make reset-x`,
`make sequence-wrap sequence-wrap-bad-counter`, `make slow-mgmt-sees-fix`,
`make reset-contract-sees-fix reset-contract-mutant`, `make
reset-release-proof` and `make reset-edges-sees-fix`. It ends with `signoff:
N passed, N failed` and the three verdict lines. signoff-10 ran from 10:15
to 12:49 on this machine: the slice's sign-off run took 17 minutes, the
top's 74, most of it the DRC deck on 256 of 1,278 windows, and `urr_top4`'s
47. Each release
is rebuilt by `make signoff` in a clone of its commit (doc/release.rst,
Rebuilding a release). Other targets: `make synth`, `make place`, `make
finish`, `make finish-top4`, `make handoff`, `make handoff-top4`, `make
pin-order-check`, `make pin-order-check-top4`, `make spare-report`, `make
spare-pictures`, `make spare-check-top4`, `make mutant-proofs`, `make bench`
(both simulators), `make bench-top4`, `make latency` and `make model`.

The ECO stages of releases 1.1 and 2.1 are not part of the build any more,
since the RTL now holds 2.1's change. Their scripts stay in the tree
(`flow/urr_top/eco_*.tcl`, `spare_eco.tcl`, `spare_take.tcl`,
`scripts/eco_*.py`, `eco/`, `signoff/urr_top_eco2.toml`, and their make rules
in `tools/retired/`, which the Makefile does not include). They run at commit
`3c2fb5c`, where `make signoff` rebuilds the 2.0 top and the 2.1 ECO'd top
with their DEF digests (`be8091d6`, `553e04e5`).

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Python 3, git and patch (for release 1.1's RTL), Yosys with its ABC
for `make mutant-proofs`, SBY with z3 for `make reset-release-proof`, rumur for `make model`, and the four tools that
tools/README.rst names for synthesis, layout, simulation and equivalence.
Only SIGNOFF PASS signs a level off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, macros/ | the RTL and the SRAM models |
| tb/, tests/ | testbench, reference model, the slice's directed bench, the sequence number's wrap test, latency and reset checks, mutant proofs, the reset release proof, the routed gate's cases |
| constraints/ | one SDC per level, both modes |
| flow/, tools/ | layout scripts of the slice and both tops (flow/urr_top4/ for the derivative, with the released slice's digest), spare cells and the ECO stages of 1.1 and 2.1 (their make rules in tools/retired/, outside the build); everything that names a tool |
| eco/ | release 2.1's RTL patch and edit list and the digests of the 2.0 and 2.1 tops, used at commit `3c2fb5c` |
| designs/ | design files of the slice, of the slice at the derivative's activity, and of `urr_top4` |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, design review, constraints, integration, pin order, releases |
| protocol/ | Murphi models |
| runs/ | the table of runs and their records |
