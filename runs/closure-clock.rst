Top clock structure (clock-1)
=============================

The top's tree was the builder's, with settings. It met insertion (610 of
650 ps) and skew across the block (107 of 120 ps) with little margin, and
sign-off's clock-pin slew at the typical corner failed on 15 of 8,332 pins::

    fail slew/func/TT: 67.491 ps (at most 60), u_formatter.g_slot[0].u_slot.q[14]$_DFF_P_/CLK; 15 of 8332 pins over

The structure is now drawn by a script (``flow/urr_top/clock_trunk.tcl``)
from queries of the floorplan: the west clock pin, the eight slice clock pins
grouped into columns, the middle row of the spine and the middle of the strip.
A trunk runs from the west pin to the middle, and a balanced tree forks twice
from there, to the middle of each half and then to each column's centre. Each
run is cut into equal stages of at most 120 um. The last buffer of each run
is the column's tap, which drives both slices' clock pins (25 um each way) and
one leaf buffer, and every top register or clock gate joins the leaf of the
nearest column. The drawn buffers are snapped to the rows and fixed before
legalization: left free, the middle buffer was pushed 25 um off the spine.
Drawn nets take double width and spacing on M6 and M7.

The builder then makes only the leaf trees, in two calls: first the 120 nets
behind clock gates, then the leaf and ``mgmt_clk`` roots, so that the leaves
are balanced against the delay behind the gates. In one call, gated registers
arrived up to 250 ps after free ones. A last step adds buffers after each leaf
buffer until its registers' mean arrival is within 10 ps of the slices' port
registers (the slice pin's arrival plus the slice view's own clock-tree
delay), and the port-register step now brings every port register to within
5 ps of the mean instead of 20.

On a routed layout a 90 um trunk stage takes 27 to 36 ps at the slow corner,
and the eight slice pins arrive within 305 to 311 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - builder's tree (layout of a649902)
     - drawn structure, its own layout run
     - integrated layout
   * - flat insertion, slow (mid of early and late)
     - 610 ps
     - 559 ps
     - 581 ps
   * - flat skew within each slice, slow
     - 27 ps
     - 27 ps
     - 24 ps
   * - flat skew across the block, slow
     - 107 ps
     - 79 ps
     - 102 ps
   * - clock-pin slew at typical, sign-off
     - 67.5 ps (15 pins over)
     - 58.8 ps
     - see the release record
   * - clock-pin slew at typical, own script (flat)
     - 66.8 ps
     - 56.1 ps
     - passes at every corner and mode
   * - sign-off port skew, slow (limit 37 ps)
     - 23.3 ps
     - 36.2 ps
     - see the release record
   * - clock buffers
     - 617 cells, 121 um2
     - 1,002 cells, 259 um2
     -
   * - hold buffers, SLVT
     - 2.7%, 6.3%
     - 2.2%, 9.4%
     - 2.2%, 9.1%

The drawn structure is worse than the builder's tree in clock-buffer area
(+138 um2), SLVT share (6.3% to 9.4% of cells) and sign-off's port skew, which
sits 0.8 ps under its limit on the structure's own run. It passes the slew
limit that the builder's tree failed, and we keep it. The integrated layout
(with the new grid and slice) lost some of the structure's gain in block skew:
the spine's registers spread from 478 to 581 ps, against 481 to 559 ps.

``scripts/clock_slew.tcl`` now reports every corner and mode and fails above
60 ps at the typical corner. It failed on the builder's layout (66.8 ps, 15
of 32,523 pins) and on a netlist with one leaf buffer weakened to BUFx2 (135.9
ps, 19 pins), and passed on the drawn structure.

The flow's port margin
----------------------

The flow asks 60 ps more setup and 15 ps more hold of the core ports than
sign-off, because the two choose different reference registers for the mean
arrival. With the drawn trunk we built the top once with the margin and once
without it, and timed both at sign-off:

.. list-table::
   :header-rows: 1

   * - margin
     - port setup, SS
     - port hold, SS
     - worst hold, FF
     - cell area
     - hold buffers
   * - 60 ps
     - +4.6 ps
     - +15.7 ps
     - +3.7 ps
     - 5,021 um2
     - 2.2%
   * - 0
     - +20.4 ps
     - +6.4 ps
     - +1.2 ps
     - 5,034 um2
     - 2.1%

Both pass. The unmargined run also got a different tree (flat block skew 113
ps, insertion 592 ps), so the two differ in more than the margin, and the
margin's cost is below the spread from one layout run to the next. Its hold
part keeps the ports' hold clear of zero, so it stays.

What was not checked here: sign-off's electrical check on the new tree (one
gated-tree buffer input sees 175 ps of slew at the slow corner), and the
margins are thin (slew 58.8 of 60 ps, port skew 36.2 of 37 ps on the
structure's own run). The ``repair_clock_tree`` round of the routed repair
stage is still undone by the tool as worse on every run.
