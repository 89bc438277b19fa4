ECO of release 1.1 on the routed top (eco-1)
============================================

Release 1.1 puts a record sequence number into bits 127:112 of every header
beat. The RTL change is sixteen registers in the snapshot controller and the
header's sixteen bits into the formatter's slot input. It was made as an ECO on
the routed 1.0 top (``build/pnr/urr_top/6_finish.odb``), with the slices, the
frozen RTL and the layout scripts of 1.0 left as they are. This record covers
the runs that shaped the ECO stage; all were made at eight threads on the
layout of 1.0 and the patched RTL's synthesis, and the last of them is the
stage that ``make eco1`` runs (commit ``f53f399`` and later).

.. image:: images/urr_top_eco1_west.png

The picture shows the west end of the ECO'd top (0 to 80 um, 30 to 110 um),
where the new cells sit beside the snapshot controller.

Netlist update
--------------

The patched RTL is synthesized by the same script as 1.0. Its netlist differs
from 1.0's everywhere in gate names and structure (17,021 against 17,388
cells), so the change is brought into the database by the layout tool's
netlist update, which pairs registers, blocks and ports by name and proves
which nets still carry the new netlist's signals.

The first try gave it the synthesized netlist as it stands. That netlist has
no scan, so every one of the 8,332 registers changed its kind from the scan
flop back to a plain flop, 9,623 cells went and 13,445 nets changed. The
stage now first writes a copy of the netlist with the database's scan
structure (``scripts/eco_scan_netlist.py``): each register takes its cell and
scan-input source from the database, read through the hold buffers on the
chains, the scan outputs take their chains' last flops, and the new registers
are threaded into a chain behind a register of their own module on the same
clock. With that netlist the update reported::

    Of 34359 inputs of registers, blocks and output ports 385 get another signal. 59 gates of the new netlist come,
    0 signals are mended by a few gates, 0 inputs of gates move. The solver proved 868 nets equal and gave up on 0.
    Registers, blocks and cells that pair by name: 16 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse.
    Of 1112128 cells 16 go and 109 come; 1 pins of cells that stay change nets; 146 nets have other pins.

The sixteen cells that go are the NOR gates ``_26493_`` to ``_26508_`` that
cleared bits 127:112 of the formatter's slot input on a header. The one pin of
a kept cell is the scan input of ``u_snapshot_ctrl.drain_count[2]``, which now
follows the sixteen new flops in chain 0 (1,124 flops before, 1,140 after).

Clocks of the new flops
-----------------------

The update joins each new flop to a clock leaf near its rough place. One of
them, ``record_seq[6]``, landed on a leaf that drives only clock gates, which
are clocked about 35 ps ahead of every register. The flat clock table then
failed the block's skew (138.9 ps against 120). Each new flop now takes the
leaf of the nearest 1.0 register of its own module once it is placed; the
block's skew is 105.9 ps again (1.0: 104.3 ps).

Routing only what changed
-------------------------

The first full stage placed the new cells in free sites with every 1.0 cell
locked, routed with the layout tool's incremental detailed route and repaired
timing on the routed database, as the 1.0 top's own repair stage does. Timing
closed (slow setup +12.2 ps, fast hold +5.4 ps, 0 markers), but sign-off's
frozen check counted 820 nets rerouted against the ECO's own goal of 400:
the router moves sound wires of neighbouring nets to make way, and each repair
round routes again. Only the 146 nets whose pins changed should move.

The stage now routes in a session of its own from the DEF, in which every
net that keeps its wires is a special net with its wires copied shape by
shape, so the router cannot move it (``flow/urr_top/eco_route.tcl``). Two
problems came up and were mended in the script:

* 65 pins of new cells had no access point, because the cells had been placed
  under held M2 wires. New cells are now moved to the nearest free sites from
  which every pin can be reached past the held metal (54 of the 109 moved, up
  to a few rows).
* Among the new nets the router left 152 markers at the edge of the west
  region. Held nets with metal near a marker are released and routed again,
  with the reach doubling each round; 58 were released in the first route and
  five in the repair rounds.

Releasing a clock leaf broke the clock-pin slew: the route session runs without
timing and without the tree's rules, and one rerouted leaf of the formatter's
gated clocks reached 75.7 ps at the typical corner (limit 60). Clock nets are
never released now.

Timing repair then runs in rounds on the extracted held-wire route: setup,
hold, and a round that only swaps threshold flavours, which share one layout
and so keep every wire; that last round may touch 1.0 cells and aims 25 ps
above zero. After each round the nets that it changed lose their wires and are
routed again the same way. A setup repair on global-route estimates before the
first route was tried and dropped: with the 1.0 cells untouched it changed
nothing useful, and it left 481 nets to route instead of 149.

Results
-------

Figures of the layout flow (sign-off's constraints, extracted) and of
sign-off's ``--only frozen,slack,clocks,electrical`` on the final stage:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 top
     - incremental route and routed repair
     - held-wire route (``make eco1``)
   * - slow setup, flow / sign-off
     - +17.2 / +28.0 ps
     - +12.2 ps / not run
     - +26.8 / +30.9 ps
   * - fast hold, flow / sign-off
     - +5.4 / +3.4 ps
     - +5.4 ps / not run
     - +5.4 / +3.4 ps
   * - cells added, removed, resized, moved
     -
     - 158, 16, 0, 0
     - 137, 16, 9, 0
   * - nets rerouted (goal 400)
     -
     - 820
     - 261
   * - clock-pin slew at TT (limit 60 ps)
     - 54.0 ps
     - not measured
     - 57.1 ps
   * - router markers
     - 0
     - 0
     - 0
   * - cells, area
     - 25,985, 5,015 um2
     - 26,119, 5,030 um2
     - 26,106, 5,029 um2

Of the 261 nets rerouted, 146 had other pins after the update, and the rest
are the nets that repair changed and the 63 held nets released near markers.

Both equivalence proofs pass: the patched RTL's netlist against the patched
RTL, and the ECO's routed netlist against the patched RTL with ``scan_en``
held low. The proof of 1.0's netlist against the patched RTL ended
inconclusive (exit 2) after 7 min 46 s, which the make rule takes as a
failure. The scan shift simulation passes on every chain of the ECO'd
netlist, and every flat measurement of ``make measure-top-eco1`` passes.

Weak points: the first held-wire route leaves slow setup at -129.4 ps, and
the setup round, which may touch only new cells, ends at -4.8 ps on its own
estimate and -8.3 ps once routed, so closure rests on the flavour round
(-11.5 ps to +26.8 ps). The route session times nothing, so a new net may
take a detour that only the next repair round sees.
