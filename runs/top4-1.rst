Release 3.0, the four-slice derivative urr_top4 (top4-1)
=======================================================

``urr_top4`` is housefly-urr at four slices in an outline of its own,
358.884 by 178.00 um, around the released slice. top4-1 is the first series
of its layouts, each built by ``make finish-top4`` from committed scripts at
eight threads. Four things decided the layout: the size of the first leaf of
the clock tree, the balance between the leaves and the slices, where the
builder's leaf buffers end up, and the M5 straps of the one channel. The
figures of the final layout are those of the layout stages (slow and fast
corners with the flow's extraction) and of the sign-off runs named below.

.. image:: images/urr_top4_routed.png

The routed top: the west region on the left, the steering band centred on
the channel between the two columns, the event pins at the channel's two
ends, and the four slices in their mirrored pairs.

Floorplan, pins and grid
------------------------

The outline, the pin plan and the M5 straps follow from the specification's
derivative section. The pin plan (doc/pin_order_top4.txt) is the eight-slice
top's with the event pins one column pitch further west, M7 pins by 16 nm
less to stay on their tracks. The grid stage writes every channel rail's
distance to its nearest via stacks:

.. code-block:: text

   pdn: channel 185.436 to 195.264 um, M5 pairs at 187.556 and 192.956 um, offset 2.876 um
   pdn: 475 channel rails, 0 fed at one end only, longest rail run to a via stack 2.700 um

With the eight-slice offset (2.44 um) the first pair would stand at
187.12 um, inside the west slice's halo, and the rails would be fed from
192.52 um alone, up to 5.0 um from their west ends. The check stops the
stage on such a rail.

Placement met timing at the slow corner with scan flops, clock gates, OCV and
uncertainty, before the tree: worst slack +58.8 ps, no failing endpoint.
Spares take 26 clusters, 442 cells and 1.81% of the standard-cell area.

Clock tree
----------

The first layout (top4-1a) hung every top register on the leaf of its
nearest column, as the eight-slice trunk script does. The steering band's
middle (190.26 um) lies 0.1 um west of the midpoint between the two column
centres (190.36 um), so the first leaf took the west region and nearly all of
the steering unit:

.. code-block:: text

   clk_leaf_0_net: 5627 registers, mean arrival 437.0 ps after 0 delay buffers
   clk_leaf_1_net: 321 registers, mean arrival 377.7 ps after 1 delay buffers
   slice port registers: mean arrival 365.0 ps at the slow corner
   5_route: slow setup -21.5/-533.1 hold 19.8/0.0, fast setup 94.2/0.0 hold -11.0/-16.2

The top's registers came 72 ps after the slices' port registers, and the
registers spread from 372 to 474 ps. The fix splits a leaf of more than 2,000
registers, counted through its clock gates, into parts of about equal count
by position, each with a leaf buffer on the column's tap (top4-1b). The three
parts came out at 398 to 419 ps, still 30 to 50 ps after the slices. The own
measurements of that layout failed twice: the core port skew was 37.1 ps
against the goal of 33 ps, and the slices' ``rsp_*`` hold budget of -60 ps
was more than the layout allowed (-62.3 ps).

The slices' own insertion from their clock pin is about 210 ps, and the
leaf trees are now deeper than that. The clock stage therefore delays the
slices instead of the leaves: each column's two slice clock pins get a
buffer on their tap, one round at a time, until the slices' port registers
lie within 10 ps of the leaves' mean (top4-1c). One BUFx12f round was
enough:

.. code-block:: text

   slice clock pins, round 0: slice port registers 366.2 ps, leaf registers 382.2 ps
   slice clock pins, round 1: slice port registers 394.8 ps, leaf registers 382.2 ps

.. list-table:: Clock balance, slow corner (own clock table)
   :header-rows: 1

   * - figure
     - top4-1b
     - top4-1c
   * - skew across the block
     - 110.3 ps
     - 72.2 ps
   * - core port skew
     - 37.1 ps
     - 20.8 ps
   * - ``rsp_*`` hold budget that the layout allows
     - -62.3 ps
     - -28.3 ps
   * - insertion, latest clock pin
     - 457.5 ps
     - 444.2 ps

The builder's leaf buffers were then still 25.8 um on average from the middle
of their loads. Moving each to that middle before legalization did not keep
them there: clock buffers join no placement group, so the legalizer pushed
the buffers of fenced registers out of the fence, and they stacked in columns
along the fences' edges (x = 22 to 35 um and 127 to 130 um) and in the
channel rows at the spine's mouths. In top4-1d a leaf buffer whose loads lie
mostly in one fenced region joins that region (558 of 637). The clock stage
reports the densest four rows of clock buffer power:

.. list-table:: Densest four rows of clock buffer power, slow corner
   :header-rows: 1

   * - region
     - top4-1c
     - top4-1d
   * - channel, south rows
     - 21 buffers, 104.4 uW
     - 6 buffers, 66.5 uW
   * - channel, north rows
     - 16 buffers, 77.0 uW
     - 5 buffers, 48.2 uW
   * - spine mouth, south
     - 0
     - 3 buffers, 21.7 uW
   * - spine mouth, north
     - 0
     - 2 buffers, 15.2 uW

The eight-slice top's 2.0 layout held 26 buffers and 352 uW in its densest
four channel rows. Sign-off's drop analysis of top4-1c put the worst point at
two leaf buffers in the channel's south rows (x = 190.2 um, y = 60.8 um), at
0.756% (VDD) and 0.647% (VSS), with each slice drawing 25.0 mW.

.. image:: images/urr_top4_clock.png

The clock tree of top4-1d: drawn trunk and taps, the builder's buffers and
the delay buffers highlighted over the placed cells.

Routed repair
-------------

The routed repair is the eight-slice top's stage. ``make repair-rounds-top4``
lists its rounds from the stage log, numbered by the passes in which they
ran; in top4-1d it ran five rounds and kept three:

.. code-block:: text

   call 1 paths round 1 kept: setup slack 12.010, total 0.000, hold slack 4.561, pins at or over limits 123.
   call 1 paths round 2 kept: setup slack 11.566, total 0.000, hold slack 11.907, pins at or over limits 90.
   call 1 paths round 3 undone: what it won weighs less than what it lost in total slack, hold or limits: setu...
   call 2 clock round 1 undone: skew of core_clk 127.4 ps, slew 34.6 ps, setup slack -22.4 ps, hold slack -9.7...
   call 3 paths round 1 kept: setup slack 58.606, total 0.000, hold slack 12.028, pins at or over limits 0.

The eight-slice top's repair ran 16 rounds and kept 5.

Figures
-------

.. list-table:: Layout stages, top4-1d
   :header-rows: 1

   * - stage
     - slow setup
     - slow hold
     - fast hold
     - cells
     - DRC
   * - placement
     - +58.8 ps
     -
     -
     - 16,642
     -
   * - clock tree
     - +2.4 ps
     - +12.7 ps
     - +7.3 ps
     - 17,512
     -
   * - detailed route
     - -8.0 ps
     - +20.1 ps
     - +3.7 ps
     - 17,961
     - 0
   * - routed repair
     - +58.6 ps
     - +28.4 ps
     - +12.0 ps
     - 18,353
     - 0

Sign-off (signoff-8) and the hold stage
---------------------------------------

signoff-8 is ``make signoff`` in a fresh clone of ``c636a9a``, from 14:37 to
16:46 (2 hours 9 minutes), with the layout top4-1d. It built the slice with
its released digest (``29dc3647``), rebuilt the 2.0 top (``be8091d6``) and
the 2.1 ECO (``553e04e5``) beside the sign-off runs, built ``urr_top4`` to the
same DEF digest as the working tree (``25e5f060``), and passed 21 of its 22
steps:

.. code-block:: text

   SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL urr_top4 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  goals        4 of 5 items passed
           fail hold_slack_ns: 0.002917 (at least 0.005)
   hold/func/FF pass 0.002917 ns (at least 0), u_top.u_mailbox_core.u_command.q[28]$_DFF_P_/QN
                to u_top.u_formatter.g_slot[11].u_slot.q[8]$_DFF_P_/D

Every limit of ``urr_top4`` was met; the project's own hold goal of +5 ps
was missed by 2.1 ps on one path in the west region, from the mailbox's
command word to a formatter slot, where the routed repair had read +12.0 ps
at the fast corner. In the eight-slice top the same repair read 12 ps where
sign-off read 7.5 ps. Sign-off read +11.2 ps of hold on top4-1c, before
the leaf buffers joined the west region's fence; how the path's two clock
arrivals moved between the two layouts was not worked out.

The fix is a stage of its own on the routed database (``5_hold``, top4-1e):
a routed repair round under sign-off's own budgets that aims 20 ps above
zero for hold and keeps 15 ps of setup. The flow then read +20.0 ps of hold
at the fast corner and +58.5 ps of setup, with 579 cells more (hold buffers
3.4% of cell area) and no router marker. Sign-off's slack, clocks,
electrical, placement and routing checks on top4-1e (not a whole run) read:

.. code-block:: text

   figures: die_area_um2=63881 core_area_um2=61931 cell_area_um2=3693.1 period_ns=0.74 setup_slack_ns=0.0564 hold_slack_ns=0.010758
   PASS  slack        36 of 36 items passed

.. list-table:: Sign-off figures of urr_top4
   :header-rows: 1

   * - figure
     - goal or limit
     - signoff-8 (top4-1d)
     - top4-1e (slack and clocks only)
   * - setup, SS
     - +20 ps goal
     - +56.4 ps
     - +56.4 ps
   * - hold, FF
     - +5 ps goal
     - +2.9 ps
     - +10.8 ps
   * - core port skew, SS
     - 37 ps (goal 33)
     - 22.5 ps
     - as top4-1d (tree unchanged)
   * - clock-pin slew, TT
     - 60 ps (goal 54)
     - 23.4 ps
     - as top4-1d
   * - static drop, VDD / VSS
     - 1.5%
     - 0.742% / 0.535%
     - not run
   * - power, TT, workload
     -
     - 103.9 mW, 100 mW of it the four slices
     - not run
   * - mutants, control mutants
     - 85%, 70%
     - 90%, 85%
     - bench unchanged
   * - coverage, lines and branches
     - 90%
     - 100%, 100%
     - bench unchanged
   * - DRC, LVS
     - clean
     - 0 markers beyond stock rules, 0 opens, 0 shorts
     - not run

The worst static drop moved from the channel (top4-1c, 0.756% at two leaf
buffers there) to the first leaf buffers of the west region at
x = 28.8 um, y = 66.2 um (0.742%), where the split leaves start.


What was not run
----------------

top4-1e, the layout that main now builds, has had sign-off's slack, clocks,
electrical, placement and routing checks and our own measurements (flat hold
+10.5 ps at the fast corner, spine-to-slice hold +54.3 ps, core port skew 31.0
ps by our clock table), but no whole sign-off run and no run under the
release bars. Its power, drop, DRC, LVS and gate-level runs are expected to
move little from top4-1d's, since the hold stage adds only buffers, but were
not run. The CI time on a quiet machine is in the README.
