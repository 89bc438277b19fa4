Releases
========

Release 2.2
-----------

Release 2.2 is the eight-slice top with resets that take hold at once, as a
new layout on the released slice. Each reset input clears its two-flop
synchronizer asynchronously, and every register of the top is in reset from
the first edge that samples the input low (each slice from the next edge);
the release is unchanged. Before, the ports kept transferring for up to seven
core edges after ``core_rst_n`` fell, and the register port for two mgmt
edges after ``mgmt_rst_n`` fell (housefly-urr interface, Resets). The RTL
also holds 2.1's register-port change, which 2.1 made as a patch and a
metal-only ECO, so 2.2 is not a drop-in layout of 2.1: same ports, pin order,
outline and slice, new top placement and routing.

What it changes
~~~~~~~~~~~~~~~

* ``rtl/common/urr_reset_sync.sv``: the reset synchronizer with asynchronous
  assertion, the only flops with an asynchronous clear, kept off the scan
  chains. ``urr_core_reset`` and the mgmt side use it, and the reset
  pipelines are emptied by its output and, but for the slices', gated by it.
* Constraints: the reset inputs' bound reaches through the synchronizers'
  clear arcs to every register that the fall reaches; the synchronizer's
  release gets four cycles across the strip, proved by ``make
  reset-release-proof``.
* The bench's ``resets_min`` run checks the ports at the reset edges, and
  fails on the late resets of ``3c2fb5c`` (``make reset-edges-sees-fix``).
* The layout (resp-1): the reset mend's placement (runs/reset-1.rst) and a
  clock tree in which each column's response capture registers hang on a
  leaf of their own, so that the slices' shared output hold budget holds at
  every position (runs/resp-1.rst); the routed figures of both modes for
  every routed stage, with CI's routed gate failing on either.
* The design files call both top resets asynchronous, and sign-off's reset
  crossing names both flops of each synchronizer.

Verdicts
~~~~~~~~

Release 2.2 is signed off by signoff-10, ``make signoff`` in a fresh clone of
``22c09dc`` (runs/resp-1.rst), which rebuilt the slice with its released DEF
digest and the top as resp-1 (DEF digest ``f1569358``):

.. code-block:: text

   SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS urr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's figures of the top: setup +28.6 ps at the slow corner and hold
+5.8 ps at the fast one in func (shift +81.0 / +5.8 ps), clock-pin slew 43.3
ps at the typical corner, core port skew 10.5 ps (10.7 ps at the fast
corner), static drop 0.779% / 0.848%, power 189.2 mW, mutants 100% (control
100%), coverage 100% of lines and branches. Every own margin goal is met:
hold by 0.8 ps over its goal of +5 ps.

Every own check of the same run passed, the clock table of ``make
measure-top`` among them: the layout allows the slices' response outputs
-44.2 ps, within their ``-min -60`` ps. No run under the release bars has
been made for 2.2.

Release 3.0
-----------

Release 3.0 adds ``urr_top4``, housefly-urr at four slices, as a top of its
own: 512 sessions, two events per cycle with sessions spread evenly, the
same ports as ``urr_top``, and an outline of 358.884 by 178.00 um around four
copies of the released slice. Its function is 2.2's, at ``NUM_SLICES =
4``, through the one-file wrapper ``urr_top4``; its layout is top4-4
(runs/resp-1.rst), with 2.2's resets and clock tree.

What it adds
~~~~~~~~~~~~

* The wrapper ``rtl/top4/urr_top4.sv`` and the derivative's design file, whose
  bench defines give the bench and the reference model four slices and the
  wrapper as the module under test. The slice is the released one (DEF
  ``29dc3647``, checked by ``make signoff``).
* The drop path, live at four slices: events of sessions 512 to 1023 are
  accepted, charge nothing and are counted; commands to them are refused. The
  bench drives them beside sessions of the same low bits on both streams.
* The layout (``make finish-top4``, scripts in ``flow/urr_top4/``): the
  two-column floorplan from the derived pin plan, M5 straps placed from the
  channel, four chains through the slices and four through top flops, leaf
  clock buffers kept by their registers, large leaves split, the slice clock
  pins delayed to the leaves' mean, and a report of clock buffer power by
  rows and of every channel rail's feed (runs/top4-1.rst).
* The released slice's power and drop at the derivative's activity, by a
  sign-off configuration whose bench is ``urr_top4``'s
  (``signoff/urr_slice_top4.toml``): 24.96 mW and 0.308% / 0.326%.
* The own checks of the derivative: hand-off, pin order, scan shift, flat
  timing and clock table, clock slew, cell shares, spares, equivalence of
  the routed netlist, the bench in both simulators with latency, reset-x and
  the reset contract at four slices.

Verdicts
~~~~~~~~

Release 3.0 is signed off by signoff-10, the same ``make signoff`` in a
fresh clone of ``22c09dc`` as 2.2's, which built ``urr_top4`` as top4-4
(DEF digest ``7998244e``) around the released slice:

.. code-block:: text

   SIGNOFF PASS urr_top4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's figures: setup +81.5 ps and hold +16.4 ps in func (shift +150.8 /
+16.4 ps), clock-pin slew 25.0 ps, core port skew 27.6 ps at the slow corner
and 30.3 ps at the fast one, static drop 0.490% / 0.517%, power 104.3 mW,
coverage 100% and 100%, mutants 90% (control 85%). Every own margin goal is
met.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff-10 ran every step of ``make signoff`` at ``22c09dc``, and every step
passed: the three levels' builds, the slice's digest, the routed and placed
slack checks, the spare checks, the whole sign-off runs of the slice, the
eight-slice top and ``urr_top4``, and our own checks (hand-off, pin orders,
scan shift of every chain, mutant proofs, the measurements of the slice and
both tops, the bench at four slices, reset-x, the bench's own tests, the
reset release proof and the reset edge test). No run under the release bars
has been made for 2.2 or 3.0.



Release 2.1
-----------

Release 2.1 is release 2.0 with one change to the register port, made as a
metal-only ECO on the routed 2.0 top. Only metal and via layers change, and
only spare cells take new logic. The slice, the ports, the pin order, both
outlines, the power grid and every cell's place are those of 2.0.

The change and its reason
~~~~~~~~~~~~~~~~~~~~~~~~~

In 2.0 a ``CMD`` access made while the core was in reset could be handed to
the core once it was ready again, run once, and still end with ``RESET``,
because the mgmt side sees ``core_ready`` two or three of its cycles late and
ended the access at the first fall that it saw. A host could not read
``RESET`` as "not run". In 2.1 the mgmt side keeps its request up for three
more cycles after a fall, while its synchronizers refill, and ends the access
with ``RESET`` only if ``core_ready`` stays low. If the level comes back, the
core has taken the command after its reset, and the access waits for its
acknowledge. The command of an access that ends with ``RESET`` now never runs
once the core is ready again, and a completed command ends with ``OK``, but
for the one case that the housefly-urr interface gives under Resets (a command
that finished less than one ``mgmt_clk`` period before the reset reached the
mailbox).

The RTL change is ``eco/mailbox_ready_wait.patch`` (the mgmt side of the
mailbox, a fourth code of its 2-bit state), applied to a copy of the frozen
sources. 2.0's RTL and the scripts that build its databases are unchanged.
``make reset-contract-sees-fix`` shows the contract's runs failing on 2.0's
RTL and passing on 2.1's, and ``make reset-contract-mutant`` shows three
faults of the new logic caught.

Spares used and frozen figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates are an edit list of 2.0's routed netlist,
``eco/mailbox_ready_wait.edits``, which ``make spare-eco`` maps onto the
nearest free spares of their kinds. All six come from cluster 05 of the west
region, at most 9.8 um from the cells that they meet: two NOR2, one AOI22, two
AO22 and one NAND2. Five pins of existing cells move to other nets. No spare
register is used. The equivalence checker proves the routed ECO'd netlist
equal to the patched RTL. The ECO and its pictures are in runs/eco-2.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - signoff-6
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - recorded
     - 19
   * - base layers, pins, pin order, outline
     - unchanged
     - 0 changes each
   * - spares left
     -
     - 606 of 612; 368 free within 50 um of the snapshot controller, where
       a change the size of 1.1's still fits

The layers that differ from 2.0 are M1 to M6 and the vias VIA12 to VIA56.

Verdicts
~~~~~~~~

signoff-6 is ``make signoff RELEASE=1`` in a fresh clone of ``129738e``. It
built both levels of 2.0 from the RTL, checked the top's DEF digest against
signoff-5's, made the ECO, ran a whole sign-off run under the release bars on
the slice and the ECO'd top, and ran our own checks beside them
(runs/eco-2.rst)::

    SIGNOFF PASS urr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 19 passed, 0 failed

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both levels are signed off under the release bars, and signoff/pending
  holds no item. The slice's run and the ECO'd top's run compared their
  figures with runs/signoff.csv, which sign-off runs of the 2.1 top recorded
  before (the top's in two parts, since the first run's power check could
  not build a bench that still probed inside the design).
* The landing checks (``make ci``) pass 20 of 20 on a clean clone of
  ``448b1b8``, the ECO with its frozen check in 7.5 minutes of them.
* Our own checks all passed in signoff-6: the start's digest, both
  equivalence proofs of the ECO, the reach test, the spare checks after the
  ECO, the changed layers, hand-off, pin order, scan shift of the ECO'd top,
  reset-x on 2.1's RTL, mutant proofs, both levels' measurements, the
  sequence number's wrap test, the slow ``mgmt_clk`` runs on 1.1's RTL and the
  reset contract's runs and mutants.
* The hand-off of signoff-6 carried the 2.0 top's spare report; ``make
  signoff`` now hands off the ECO'd top's report.
* The core port skew goal of 33 ps is missed by 0.6 ps by sign-off's
  measure and met by our clock table's (29.7 ps).
* The static drop of 2.0 stays; its cause and what the next base layout
  should do about it are in runs/eco-2.rst.
* The bench decides the contract from the ports, which cannot show when a
  ``DESC_WRITE``, ``DESC_READ`` or ``DROP_COUNT`` finished in the core, so
  the exception's bound is checked for snapshots only (runs/eco-2.rst).
* No spare register was needed, so none joined a clock leaf or a scan chain.
* The SRAMs are stand-ins with a typical view and no layout, as before.

Release 2.0
-----------

Release 2.0 is the next base layout of both levels, built from the RTL, and a
drop-in for 1.1. The ports and both outlines are those of 1.x, and the
function is 1.1's with one fix to the register port. The top's pin order is
that of 1.x (doc/pin_order.txt). Both levels carry spare cells, so that the
next functional fix can be made in the metal layers alone.

What changed and why
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - why
     - shown by
   * - The record sequence number of 1.1 is in the RTL, the reference model
       and the bench proper, with the same behaviour. Its wrap test moved to
       ``tests/sequence_wrap/``.
     - 1.1 held it as a patch on a copy of the frozen sources.
     - every bench run checks the field; ``make sequence-wrap`` and ``make
       sequence-wrap-bad-counter``
   * - The core's request synchronizer leaves reset at 1, and the core arms
       its mailbox only when it sees the request low while it is ready. The
       core holds ``core_ready`` low while a request from before a core reset
       is still up. After an access that ended with ``RESET``, the mgmt side
       waits for its synchronizers to refill.
     - In 1.1 a request still up after a core reset was taken as a new one,
       so at a slow ``mgmt_clk`` a ``DESC_WRITE`` answered ``OK`` ran a second
       time (the surviving control mutant ``u_mailbox_core.armed_q`` and the
       80 ns probe).
     - the bench's slow ``mgmt_clk`` runs (10 MHz and 80 ns) with core and mgmt
       resets swept over every stretch of a command; ``make
       slow-mgmt-sees-fix`` shows them failing on 1.1's RTL and passing on
       2.0's, and they catch the inverted ``armed_q``
   * - Spare cells at both levels (housefly-urr specification, Floorplan,
       Spare cells).
     - No metal-only change was possible on 1.x.
     - ``make spare-check``, ``make spare-check-too-few``
   * - The top's placement times each clock gate's enable with the latency
       of the 1.x trees (registers 616 ps, gate clock pins 482 ps), and its
       setup repair may spend more area on speed.
     - The top's placement missed setup by 56.7 ps with ideal clocks, and its
       repair was taken back whole.
     - ``scripts/placed_slack.py`` against 5% of the period
   * - Leaf clusters of the top's tree hold 20 sinks within 20 um, where
       they held 24 within 30 um.
     - The formatter's leaf wires gave 54 ps of clock-pin slew at the typical
       corner.
     - sign-off ``clocks``
   * - The top's routed repair aims at 12 ps of hold, and at 25 ps of setup
       under sign-off's budgets. The ports' own hold margin in the flow shrinks
       by as much as the repair's grows.
     - The top's hold was +3.4 ps at sign-off in 1.x; the setup goal is +20 ps.
     - sign-off ``slack``
   * - The drop count's two-stage pipeline is no longer fenced into the west
       region, and the top's west region keeps its 1.x width of 22 um.
     - Fenced, its first stage took the whole 330 um from the steering unit;
       the 2.0 netlist alone would give a west region of 21 um and a die
       0.864 um narrower, which moved every north and south pin.
     - the top's outline; placed slack

   * - The formatter keeps its head slot as a word of its own
       (``(* keep *)``), so that synthesis builds the buffer's read ahead of
       the output register's load.
     - Synthesis had folded ``rpt_tready`` into the read's select logic, eight
       cells deep to the output word, and the top missed setup by 10.1 ps
       there (signoff-4). Now three cells lie between the port and the output
       word, and the top's placed setup went from -34.6 to +60.8 ps. The
       function is unchanged.
     - sign-off ``slack`` and ``goals``; the top's bench and mutants
   * - The top's floorplan places every pin from doc/pin_order.txt, with the
       pin placer's shape for each layer, and stops on a port that the plan
       lacks, a wrong direction, a pin off its edge or an unreadable line.
     - The pin placer followed the 2.0 netlist and moved 276 of 334 pins.
     - ``make pin-order-check``; the floorplan stopped on each of three
       broken copies of the plan
   * - The routed repair's clock slew round is bounded at 130 ps of core
       clock skew.
     - Unbounded, a round that mended the tree's own slew limit was kept at a
       loss of slack, took the skew from 122 to 181 ps and moved the port
       budgets' reference 60 ps later (layout-2e's first try).
     - the flow's routed figures
   * - A port register gets a clock delay buffer only when it is more than
       15 ps before the mean, half of what a routed delay buffer adds.
     - At 5 ps the ingress registers came out 41 ps after the port
       registers' mean at sign-off, over the 37 ps limit (layout-2e).
     - sign-off ``clocks``

The RTL of release 2.0 was first frozen at commit ``7187a52``. The
formatter's kept head slot came after it and changes structure only, so the
freeze of 2.0 is declared again at commit ``e938356``. The slice's RTL is that
of 1.x.

Spare cells
~~~~~~~~~~~

The plan is in the housefly-urr specification (Floorplan, Spare cells).

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - urr_slice
     - urr_top
   * - spare cells, flops among them
     -
     - 289, 34
     - 612, 72
   * - share of the routed standard-cell area
     - 1% to 2%
     - 1.56%
     - 1.58%
   * - the 1.1 change from spares within 50 um of the snapshot controller
     - 16 registers, 16 XOR, 32 NAND to OAI, 16 selects, 4 buffers
     -
     - 44, 44, 132, 44, 44
   * - spares lost or changed between placement and routing
     - none
     - 0
     - 0

Margins
~~~~~~~

The margins are the project's own goals inside the specification's limits,
in sign-off's configuration where it has the figure and in our own scripts
where it has not.

.. list-table::
   :header-rows: 1

   * - goal
     - where
     - urr_slice
     - urr_top
   * - sign-off setup at least +20 ps, both modes
     - ``[[goal]]`` in signoff/NAME.toml
     - +28.3 ps
     - +39.8 ps
   * - sign-off hold at least +5 ps, both modes
     - ``[[goal]]``
     - +10.3 ps
     - +7.5 ps
   * - clock-pin slew at typical at most 54 ps
     - ``[[goal]]``; ``make measure-top``
     - 36.0 ps
     - 47.4 ps; 46.8 ps flat
   * - core port skew at slow at most 33 ps
     - ``make measure-top`` (sign-off's figure takes the mgmt clock in too)
     -
     - 29.7 ps (sign-off's item 33.6 ps, from the port registers' own mean)
   * - flat hold at least +5 ps on every spine-to-slice path
     - ``make measure-top``
     -
     - +60.6 ps

Three attempts in the layout missed the top's setup goal: the routed repair
aiming at 25 ps under sign-off's budgets met it only without spares at a
narrower outline (+32.1 ps, layout-2a); with spares and the 1.x outline the
top missed setup itself (signoff-4); clocking the registers of core inputs
10 ps past the mean gave +3.7 ps and broke the port skew limit (layout-2d).
The cause was in the logic: synthesis had folded ``rpt_tready`` into the
formatter's read. With the head slot kept as a word of its own the top met
+39.8 ps (signoff-5, runs/signoff-5.rst).

Verdicts
~~~~~~~~

signoff-5 is ``make signoff`` in a fresh clone of ``ee7af05``. It built both
levels of 2.0 from the RTL, ran a whole sign-off run on each and our own
checks beside them (runs/signoff-5.rst)::

    SIGNOFF PASS urr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS urr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: 15 passed, 0 failed

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both levels are signed off, and signoff/pending holds no item. The run took
  2 hours 33 minutes.
* No run was made under the release bars (``RELEASE=1``).
* The landing checks (``make ci``) pass 14 of 14 in 24 minutes on a clean
  clone of ``e360583``, the sign-off scripts' last change.
* Our own checks all passed on signoff-5's layouts: hand-off, pin order, scan
  shift, reset-x, mutant proofs, both levels' measurements, the sequence
  number's wrap test and the slow ``mgmt_clk`` runs on 1.1's RTL. Each of our
  goal checks (core port skew, the 54 ps slew goal, the spine-to-slice hold
  goal) was seen failing once on a broken copy of a routed top; the last only
  on a copy that also breaks the whole level's hold (runs/signoff-5.rst).
* Sign-off's core-clock port skew item reads 33.6 ps, within the limit but
  0.6 ps over the goal that our clock table holds (29.7 ps there).
* The top's static drop is 1.198% and 1.332%, up from 0.756% and 0.809% in
  signoff-4 and within the 1.5% limit; the cause of the rise was not looked
  into.
* A ``CMD`` access made during a core reset can still be handed over once the
  core is ready, run once and end with ``RESET`` (housefly-urr interface,
  Resets); a stricter reading that forbids the run fails on the 2.0 RTL.
* The ECO stage adds new cells and has not run since 1.1; no metal-only
  change onto the spares has been scripted or tried.
* The SRAMs are stand-ins with a typical view and no layout, as in 1.x.

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

Each release is rebuilt from its own commit with ``make signoff`` in a fresh
clone, which builds both levels from the RTL to GDS and runs sign-off and our
own checks:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run that rebuilt it
   * - 1.0
     - ``057866c`` (also ``e3d275a``, the release-1 commit)
     - signoff-3, which rebuilt 1.0 byte for byte
   * - 1.1
     - ``057866c``
     - signoff-3
   * - 2.0
     - ``ee7af05``
     - signoff-5
   * - 2.1
     - ``129738e``, with ``RELEASE=1``
     - signoff-6
   * - 2.2
     - ``22c09dc``
     - signoff-10
   * - 3.0
     - ``22c09dc``
     - signoff-10

The command is ``make signoff`` in each case; 2.1's also builds 2.0's base
and checks that the top's DEF has signoff-5's digest before the ECO. From
2.2 on it builds the slice (held to its released digest), the eight-slice top
and ``urr_top4``, and signs off all three. Main no longer builds the 2.0 and
2.1 tops; ``make signoff`` at ``3c2fb5c`` rebuilds both with their digests. The ECO
stage of 1.1, which adds new cells (``make eco``), stays in
``flow/urr_top/eco_*.tcl`` and ``scripts/eco_*.py``. The files that the
Release 1.1 section below names are those of commit ``057866c``.

Release 1.1
-----------

Release 1.1 adds a record sequence number to bits 127:112 of every header beat
on the report stream, so that the host can find a lost or cut record without
counting beats (housefly-urr interface, Record sequence number). Release 1.0
carries zero there. Nothing else at the ports, in the register map or in the
slice changes.

The change was made as a block owner makes one late in a chip's schedule: as
an ECO on the routed top of 1.0, with the slices, the frozen RTL and the
layout scripts of 1.0 left as they are, so that ``make`` still rebuilds the
1.0 databases byte for byte.

Patch
~~~~~

The patches in ``eco/`` are applied by ``make`` to a copy of ``rtl/``, ``tb/``
and ``tests/`` in ``build/urr_top_eco1/src/``:

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``record_seq_rtl.patch``
     - a 16-bit counter ``record_seq`` in the snapshot controller, cleared by
       the core reset and advanced by every header that is issued, placed in
       the header's bits 127:112
   * - ``record_seq_bench.patch``
     - the reference model numbers every record that the block starts, and
       the top bench checks the number in every header of every run, across
       core resets in mid-record
   * - ``record_seq_wrap.patch``
     - a directed simulation of 65,542 records across the wrap from 65,535
       to 0, with a refused snapshot just before it and a core reset after it

``make eco-bench-sees-change`` runs the patched bench on the 1.0 RTL, where
every run must fail on the sequence number alone, and on the patched RTL,
where every run must pass. ``make eco-wrap-bad-counter`` shows the wrap test
failing at record 32,768 on a 15-bit counter. The wrap is a simulation, not a
proof.

ECO stage
~~~~~~~~~

``make eco1`` synthesizes the patched RTL with the synthesis script of 1.0 and
brings its changed cones into the routed 1.0 top
(``build/pnr/urr_top/6_finish.odb``). Registers, blocks and ports pair by
name, so only the sixteen new registers, the sixteen header bits' gates and
the counter's logic come in, and the sixteen gates that cleared those bits go.
The new registers are scan flops threaded into chain 0 and clocked from leaves
of the existing tree. Every cell of 1.0 keeps its place. The nets whose pins
changed are routed with every other net's wires held, and three repair rounds
follow. runs/eco-1.rst tells how the stage came to be.

Sign-off's ``frozen`` check compares the ECO'd top with the routed 1.0 top
(``signoff/urr_top_eco1.toml``). It keeps the ports, pin order, outline,
placement and clock tree of 1.0, except the sixteen ``record_seq`` flops and
the sixteen gates that the patch removes, each listed with its reason. The
ECO's own goals are the size of the change:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - signoff-3
   * - cells moved
     - 0
     - 0
   * - cells added
     - at most 200
     - 137
   * - cells removed
     - at most 32
     - 16
   * - cells resized
     - at most 20
     - 9
   * - nets rerouted
     - at most 400
     - 261


Verdicts
~~~~~~~~

Release 1.1 was signed off by signoff-3, ``make signoff`` in a fresh clone
of commit ``c2a8f9a``, which rebuilt 1.0, made the ECO and ran a whole
sign-off run on each of the three layouts (runs/signoff-3.rst)::

    SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS urr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS urr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Our own checks of the ECO'd top passed in the same run: the bench that fails
on the 1.0 RTL and passes on the patched one, the wrap test and its 15-bit
counter that fails, the four-state reset check, the scan shift of every
chain, the flat timing, clock table, clock slew, utilization and cell shares,
and the hand-off views with the pin order unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - urr_top (1.0)
     - urr_top_eco1 (1.1)
   * - setup, hold (sign-off, worst corner and mode)
     - +28.0 ps, +3.4 ps
     - +30.9 ps, +3.4 ps
   * - static drop, VDD and VSS (limit 1.5%)
     - 1.03%, 0.95%
     - 1.03%, 1.07%
   * - clock-pin slew at typical (limit 60 ps)
     - 54.0 ps
     - 57.1 ps
   * - core port skew at slow (limit 37 ps)
     - 29.3 ps
     - 34.0 ps
   * - flat setup at slow, hold at fast (make measure-top)
     - +17.3 ps, +5.4 ps
     - +17.7 ps, +5.4 ps
   * - flat hold, spine to slice and slice to spine
     - +58.7 ps, +69.4 ps
     - +58.9 ps, +69.4 ps
   * - clock insertion, block skew (flat, slow)
     - 577.9 ps, 104.3 ps
     - 579.5 ps, 105.9 ps
   * - cells, cell area
     - 25,985, 5,014.7 um2
     - 26,106, 5,029.2 um2
   * - power at typical
     - 188.8 mW
     - 188.9 mW
   * - mutants caught (control)
     - 30 of 30 (19 of 20)
     - 30 of 30 (19 of 20)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - DRC markers, router markers
     - 0, 0
     - 0, 0


What was not run or stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* signoff-3 was a recording run (``--record``). No run of 1.1 under the
  release bars (``RELEASE=1 make signoff``) was made.
* The wrap of the sequence number from 65,535 to 0 is shown by a directed
  simulation, not by a proof of the counter.
* The top's control mutant ``u_mailbox_core.armed_q`` inverted (number 92 in
  1.0, 93 in 1.1) survives at both tops (19 of 20 caught, bar 70%). ``armed_q`` is meant to
  keep the core from taking a request that is still up when the core leaves
  reset, but the request synchronizer itself leaves reset at 0, so
  ``armed_q`` is set in the first cycle after the reset whatever the request
  is. The protection then rests on the mgmt side, which answers such a
  request with ``RESET`` and drops it. In a probe with ``mgmt_clk`` at the
  specified 250 MHz the request fell 134 to 150 ``core_clk`` cycles before
  the core was ready, so no bench at that clock can see the mutant. The same
  probe with an 80 ns ``mgmt_clk``, outside the interface, showed a
  ``DESC_WRITE`` answered ``OK`` running a second time after a core reset. Resetting the synchronizer to 1 would mend it. That is
  a change to the frozen RTL and is left for a later release.
* The ECO's route session times nothing. The first held-wire route read
  -129.4 ps of slow setup in the flow's own timing, and closure rests on the
  repair rounds, the last of which changes cell flavours (runs/eco-1.rst).
* Everything that 1.0 lists as not run holds for 1.1 too: the SRAM views are
  stand-ins, so paths through them, their power and the drop are estimates.


Release 1.0
-----------

Release 1.0 of housefly-urr is the layout of commit ``e3d275a``. It was made
by run release-1, ``RELEASE=1 make signoff`` in a clone of that commit, which
applies sign-off's release bars to the whole run of each level. The clone was
made clean at ``1be146d``, where ``make signoff`` rebuilt both levels from the
RTL to GDS, and was brought forward to ``e3d275a``. The commits between them
change only the sign-off script, a check's pending key, the pending list and
the recorded figures (runs/signoff.csv, written by runs of their own with
``--record``, because a release cannot record), so make found nothing to
rebuild. runs/release-1.rst has the verdicts and report excerpts.

Verdicts
~~~~~~~~

Both levels are signed off under the release bars::

    SIGNOFF PASS urr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - urr_slice
     - urr_top
   * - setup, hold (worst corner and mode)
     - +22.8 ps, +9.0 ps
     - +28.0 ps, +3.4 ps
   * - static drop, VDD and VSS
     - 0.209%, 0.224% (limit 0.5%)
     - 1.03%, 0.95% (limit 1.5%)
   * - clock-pin slew at typical
     - 42.0 ps
     - 54.0 ps (limit 60)
   * - power at typical
     - 23.0 mW
     - 188.8 mW, the eight slices included
   * - mutants caught (control)
     - 26 of 30 (19 of 20)
     - 30 of 30 (19 of 20)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - die area
     - 9,962 um2
     - 125,244 um2

What is open
~~~~~~~~~~~~

Nothing that sign-off judges is open. The project's own checks in the same
run passed (scan shift of every chain, the four-state reset check, the
hand-off views, the pin order against the committed copy, the slice's own
measurements) except one item of ``make measure-top``, which stays in
signoff/pending:

* ``flat_setup``: flat timing of the routed top, every slice copy with its
  own parasitics, misses setup by 15.4 ps at two endpoints inside
  ``g_slice[0]`` (``g_lane[9].u_lane.s4_data[23]`` and ``[22]``, slow corner,
  func). The same path reads +17.1 ps in the other seven copies and in the
  slice alone, with equal loads, slews and parasitics, while four gates on it
  are 4 to 15 ps slower in copy 0. The cause is not found. Flat hold passes on
  every path at every corner and mode, worst +5.4 ps.

Also listed: ``urr_top_placed_slack``, the top's placement with ideal clocks
misses setup by 56.7 ps before the tree and repair.

What was not run
~~~~~~~~~~~~~~~~

* sign-off's ``lock`` check has nothing to compare in a clone outside the
  project's own checkout (N/A). ``signoff lock`` passed in the project's
  checkout on the same limits.
* The slice's directed bench is an extra bench, which a release does not
  count, so the slice's mutant figure at release is that of the top's bench
  alone (26 of 30).
* The SRAMs are stand-ins with a typical timing view and no layout, so every
  path through them, their power and the drop are estimates, and DRC and LVS
  stop at their outlines.
* No silicon, no post-layout gate-level simulation with back-annotated delays
  and no IR drop analysis with switching activity (dynamic drop) were run.

After release 1.0
~~~~~~~~~~~~~~~~~

The ``flat_setup`` item is closed on the same layout. The flat timing now
times each input of a gate on its own, as sign-off does, and reads +17.3 ps of
setup where the layout tool's joint-input term had given -15.4 ps in slice
copy 0 alone (runs/closure-hold.rst). ``make signoff`` from a fresh clone of
``cbfd226`` then passed every step (signoff-2, runs/signoff-2.rst). The
slice's four surviving mutants are proved to change no output by ``make
mutant-proofs``.
