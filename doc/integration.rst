housefly-urr integration notes
==============================

housefly-urr is delivered as a hardened block, ``urr_top``, that contains eight
placed copies of the hardened slice ``urr_slice``. It fills a strip of 703.62
by 178.00 um between the uplink pipeline to the north and the downlink pipeline
to the south, with its host-facing pins on the west edge. Its ports and their
behaviour are given in the housefly-urr interface.

Hand-off
--------

``make handoff`` writes the views of both levels from their final routed
databases into ``build/handoff/urr_slice/`` and ``build/handoff/urr_top/``,
which are not committed. At the top the final database is the one after the
routed repair stage, and for release 2.1 the one after its metal-only ECO
(``make signoff`` points the hand-off at it). Each view of a timing corner or
mode is written in a session of its own, so that no file carries another
corner's delays. The views of releases 2.2 and 3.0 are built from the
layouts of run signoff-10, those of 2.1 from signoff-6 and those of 2.0 from
signoff-5 (see the table of runs in ``runs/`` and the releases). The whole
target takes about a minute at four threads once the layout is finished. A
``manifest.txt`` beside the views gives the size and checksum of each file and
of the database it came from. Each view is written again when the content of
its database, scripts, constraints or block views changes, and not for a
file's date alone.

Release 2.0 replaces 1.1 in place. Both outlines, the ports and the pin
order are those of 1.x: the top's floorplan places every pin from the
committed doc/pin_order.txt, and ``make pin-order-check`` compares the routed
top's pin order with it. Nothing at the ports changes from 1.1, but the register port's behaviour across a core reset at a
slow ``mgmt_clk`` (housefly-urr interface, Resets). The views of 1.0 and 1.1
are rebuilt from commit ``057866c``.

Release 2.1 replaces 2.0 in place. Its top differs from 2.0's only in metal:
the wires and vias of 19 nets on M1 to M6 and VIA12 to VIA56, where six spare
cells of the west region now carry the register port's change. Every cell,
the fill, the power grid, M7 to M9, the pins, the pin order and both outlines
are 2.0's, and the slice is unchanged. At the ports only the register port's
behaviour across a core reset changes (housefly-urr interface, Resets). The
timing, power and drop figures equal 2.0's within 0.01 ps and 0.01 mW.

Each level carries spare cells for a later metal-only change, tied low and
unconnected at their outputs (housefly-urr specification, Floorplan, Spare
cells). ``LEVEL_spares.rpt`` lists every spare with its cell and place. They
appear in the netlists and the layout like any cell. A free spare takes no
part in the function and is on no scan chain, and the clocks of the spare
flops are tied low. In 2.1 six of the top's spares carry logic, and the
report lists them as used, with the nets that they drive.

.. list-table:: Views of each level (``LEVEL`` is ``urr_slice`` or ``urr_top``)
   :header-rows: 1

   * - view
     - files
     - notes
   * - layout
     - ``LEVEL.gds``
     - the stream that the finish stage writes, with the slices merged at the
       top
   * - abstract
     - ``LEVEL.lef``
     - every layer that the level uses is blocked over the whole outline
       (M1 to M6 in the slice, M1 to M9 at the top), beside its pins
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - written in ``func`` mode with ``scan_en`` timed as a port, from the
       constraints without driving cells, whose delay would otherwise be
       counted into every arc; exceptions with ``-to`` (the scan outputs'
       false paths) are not carried into the model, which may therefore be
       tighter than the constraints there
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the PDK's extraction rules hold one RC model, so the three files
       carry the same wires and differ only in rounding
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - the first without fillers, taps and decaps (the layout has no decaps),
       the second with them and with the supply connections
   * - constraints
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - as sign-off reads them, with ``scan_en`` held by case analysis and the
       driving cells in place; one file per corner, because the port budgets
       count from the register nearest that corner's mean clock arrival
   * - pin order
     - ``pin_order.txt`` (top only)
     - see Pin order below
   * - spare cells
     - ``LEVEL_spares.rpt``
     - name, cell and place of every spare, with counts and area by kind

The slice's abstract and timing views are the ones that the top is built
from, copied from the layout's own views. Two views cannot be written with the
tools we have. The SRAM stand-ins (``fakeregfile_128x64`` and
``fakeram7_64x28``) have no layout, so both GDS files contain them as empty
cells and the SRAMs' layout must be merged by the integrator. The timing views
carry no power, so the supply current is given below as a figure.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - input
     - requirement
   * - ``core_clk``
     - 0.740 ns (1.35 GHz) in ``func``, 10 ns in ``shift``, entering at the
       west edge at the spine's height
   * - ``mgmt_clk``
     - 4.0 ns (250 MHz) in ``func``, 10 ns in ``shift``
   * - ``core_rst_n``
     - low for at least 4 ``core_clk`` cycles with the clock running
   * - ``mgmt_rst_n``
     - low for at least 4 ``mgmt_clk`` cycles with the clock running

The two clocks are asynchronous, and no phase or frequency relation between
them is assumed. Both resets are active low and may be asserted and released at
any time relative to either clock. Each goes only to the asynchronous clears of
a two-flop reset synchronizer in its own domain, so the domain's ports and top
registers are in reset from the first or second clock edge after the input
falls (the slices a cycle later), and the release is
synchronized inside. Because the clears act at once, a glitch shorter than the
minimum low time can still reset a domain, and the reset nets must be free of
glitches. Either reset may be applied alone. The event ports become ready
within 200 ``core_clk`` cycles of ``core_rst_n`` rising. The views assume 20 ps
of setup and 8 ps of hold uncertainty on both clocks. The block's own clock
tree may take up to 650 ps from the west pin to any flop or macro clock pin,
and takes 556.7 ps in the 2.2 layout resp-1 (signoff-10, flat, slow corner).

Port budgets
------------

A budget is the part of the clock period used outside the block, in both
directions, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
   * - ``ul_evt_*``, ``dl_evt_*``
     - ``func``
     - 300 ps
   * - ``rpt_*``
     - ``func``
     - 370 ps
   * - ``reg_*``
     - ``func``
     - 2 ns
   * - all ports
     - ``shift``
     - 5 ns

Each input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded
with 4 fF. In ``func`` mode the scan ports carry no function and are not
timed.

Slice port budgets
------------------

All eight slices share one set of budgets, counted from the slice's mean
clock arrival. The setup side splits the period at the pin edge. The hold
side is derived from the flat layout in the specification's section on slice
port budgets, as the worst figure over the eight positions, both corners and
every port of a group, less 5 ps for the spread between layouts, rounded down
to 5 ps. ``make measure-top`` derives it
again on every layout and fails if the slice asks for less than the layout
needs.

.. list-table::
   :header-rows: 1

   * - slice ports
     - mode
     - setup side (-max)
     - hold side (-min)
     - urr_top allows (resp-1)
     - urr_top4 allows (top4-4)
   * - ``rst_n``, ``op_*`` (inputs)
     - func, shift
     - 370 ps, 5 ns
     - 0
     - +20.0 ps (``op_*``), +33.5 ps (``rst_n``)
     - +35.6 ps (``op_*``), +36.3 ps (``rst_n``)
   * - ``scan_in`` (inputs)
     - func, shift
     - 370 ps, 5 ns
     - 0
     - +30.7 ps
     - +18.9 ps
   * - ``rsp_*``, ``init_done`` (outputs)
     - func, shift
     - 370 ps, 5 ns
     - -60 ps
     - -44.2 ps
     - -22.8 ps
   * - ``scan_out`` (outputs)
     - func, shift
     - 370 ps, 5 ns
     - -10 ps
     - +0.7 ps
     - +0.7 ps

The last two columns are the delivered layouts' figures, from ``make
measure-top`` and ``make measure-top4`` in signoff-10.

An output's -60 ps means that a response must stay 60 ps past the slice's
reference, because the registers that take it may be clocked later than the
slice's mean. Each column's response capture registers hang on a leaf of
their own on the column's clock tap, delayed to the slices' mean, so that
the top keeps within the budget at every position. The inputs keep 0, the
bound that the slice's sign-off allows, since the spine registers' own
clock-to-output covers their skew.

Pin order
---------

``make pin-order`` finds every pin of the routed top by query and writes its
order along each edge, with name, direction, layer and centre position, and the
supply straps on M9. It fails, and writes nothing, if a pin is missing, lies on
the wrong edge or has the wrong direction, or if an event port lies outside the
middle third of its edge. ``doc/pin_order.txt`` is the generated file for the
release-1 layout. The top's floorplan of 2.0 reads it and places every pin
where it says, so the 2.0 layout's pin order equals it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span along the edge
   * - north (uplink pipeline)
     - 50, ``ul_evt_*``
     - M5 (data), M7 (valid and ready)
     - x from 358.16 to 362.70 um
   * - south (downlink pipeline)
     - 50, ``dl_evt_*``
     - M5 (data), M7 (valid and ready)
     - x from 358.16 to 362.70 um
   * - west (host)
     - 234, ``rpt_*``, ``reg_*``, clocks, resets and scan
     - M4 and M6
     - y from 55.06 to 116.50 um, ``core_clk`` at 88.28 um

The middle third of the north and south edges runs from x = 234.54 to
469.08 um. The east edge has no pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
supply pins are the M9 straps of the top's mesh, 2.0 um wide, 112 for
``VDD`` and 111 for ``VSS``, alternating every 3.125 um (``VDD`` first at x =
5.08 um, ``VSS`` at 8.205 um) and running from y = 2.15 to 175.78 um, so that
every bump column 50 um apart lands on a strap of its rail. Under them, M8
straps of 1.6 um every 5.4 um for each supply, and M7 pairs every 10.773 um
over the whole die that land on the slices' M6 pins. Signals route up to M7,
and M8 and M9 carry only the supply mesh. The specification's section on
power derives the grid from its current.

.. list-table::
   :header-rows: 1

   * - figure
     - ``urr_top``
     - ``urr_slice``
   * - power at the typical corner on the workload
     - 189.2 mW, of which 184 mW is the eight slices (signoff-10)
     - 23.0 mW (signoff-10)
   * - current into ``VDD`` and out of ``VSS`` at 0.7 V
     - 270 mA
     - 32.9 mA
   * - static drop share (of 0.7 V)
     - 1.5% (10.5 mV)
     - 0.5% (3.5 mV)
   * - static drop, signoff-10 (VDD, VSS)
     - 0.779%, 0.848%
     - 0.300%, 0.317%

The two shares add up to the block's 2%, counted from the bumps. Any drop ahead
of the bumps belongs to the chip.

Scan chains
-----------

Scan shifts at 100 MHz with ``scan_en`` high and both clocks at 10 ns. Every
chain runs from QN to SI, so it inverts at each flop. The layout's scan stitch
writes the chains into ``build/pnr/LEVEL/scan_chains.txt``, and the lengths
below are those of the 2.2 layout of ``urr_top`` (resp-1, whose placement and
chains are reset-1's). The spare flops are on no chain, and neither are the
four flops of the reset synchronizers, which have an asynchronous clear and
take no scan data.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - contents
     - length (flops)
   * - 0 to 5
     - core
     - 1,126 spine and west-region flops, then both chains of ``u_slice_k``
     - 4,144
   * - 6
     - core
     - 751 top flops, then both chains of ``u_slice_6``
     - 3,769
   * - 7
     - core
     - 679 top flops, then both chains of ``u_slice_7``
     - 3,697
   * - 8
     - mgmt
     - the register block and the mgmt side of the mailbox
     - 159
   * - slice chains 0 and 1
     - core
     - ``urr_slice`` alone
     - 1,509 each

Estimates
---------

Some figures rest on models that are not the real parts, and are estimates for
that reason.

* The SRAMs have a typical timing view only, derated by 10% each way at the
  slow and fast corners. Every slack on a path into or out of an SRAM, and the
  slice's timing views and the top's views that contain them, are estimates.
* The SRAMs' power is an assumed 1.5 mW for each ``fakeregfile_128x64`` and
  0.5 mW for each ``fakeram7_64x28``, on top of their Liberty. The power,
  current and drop figures above are estimates.
* The SRAMs are abstracts without layout, so DRC and LVS of both GDS files
  stop at their outlines.
* At the top, sign-off times each slice by its timing view and loads it with
  the slice's own 23.0 mW. Our flat timing of the same layout across both
  levels (resp-1, signoff-10) passes setup (+24.3 ps at the slow corner) and
  hold (+10.5 ps at the fast corner) with each input of a gate timed on its
  own, as sign-off times. With the layout tool's default, which times a
  gate's inputs that carry one signal as switching together, slice copy 0
  alone reads +19.2 ps of setup, and the other seven copies +24.0 ps.

Four-slice derivative
---------------------

Release 3.0 adds ``urr_top4``, housefly-urr at four slices (512 sessions), as
a hardened block of its own for a chip with fewer subscribers per engine. It
fills a strip of 358.884 by 178.00 um between the same two pipelines, has
exactly ``urr_top``'s ports and west-edge pin order, and contains four placed
copies of the released ``urr_slice``. What differs at its ports is listed at
the start of the housefly-urr interface.

``make handoff-top4`` writes its views into ``build/handoff/urr_top4/`` in the
same set as ``urr_top``'s (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by
mode and corner, spare report and manifest), each timing view in a session of
its own. The slice's views are the released ones.

.. list-table:: urr_top4 pins
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span along the edge
   * - north (uplink pipeline)
     - 50, ``ul_evt_*``
     - M5 (data), M7 (valid and ready)
     - x from 185.81 to 190.33 um
   * - south (downlink pipeline)
     - 50, ``dl_evt_*``
     - M5 (data), M7 (valid and ready)
     - x from 185.81 to 190.33 um
   * - west (host)
     - 234, as ``urr_top``
     - M4 and M6
     - as ``urr_top``, ``core_clk`` at 88.28 um

The committed pin plan is doc/pin_order_top4.txt, and ``make
pin-order-check-top4`` compares the routed block's pins with it. The middle
third of the north and south edges runs from x = 119.63 to 239.26 um. The
port budgets, clocks, resets and modes are those of ``urr_top`` (Port
budgets above), and the block is constrained by the same SDC.

.. list-table:: urr_top4 scan chains
   :header-rows: 1

   * - chain
     - domain
     - contents
     - length (flops)
   * - 0 to 3
     - core
     - one top flop, then both chains of ``u_slice_k``
     - 3,019
   * - 4 to 7
     - core
     - top flops only, a quarter of the core flops each
     - 1,486 (chain 7: 1,484)
   * - 8
     - mgmt
     - the register block and the mgmt side of the mailbox
     - 159

The slices' chains are joined in pairs inside ``urr_top``'s RTL, so chains 0
to 3 cannot be shorter. Chains 4 to 7, whose outputs are tied low in the RTL,
are stitched through the top's own flops in the layout.

.. list-table:: urr_top4 power and drop
   :header-rows: 1

   * - figure
     - ``urr_top4``
     - each ``urr_slice`` in it
   * - power at the typical corner on the workload
     - 104.3 mW, of which 100 mW is the four slices (signoff-10)
     - 24.96 mW at the derivative's activity
   * - current into ``VDD`` and out of ``VSS`` at 0.7 V
     - 148 mA
     - 35.7 mA
   * - static drop share (of 0.7 V)
     - 1.5% (10.5 mV)
     - 0.5% (3.5 mV)
   * - static drop (VDD, VSS)
     - 0.490%, 0.517% (signoff-10)
     - 0.308%, 0.326%

At four slices each slice takes half an event per cycle, so its power is
measured on the derivative's workload by a sign-off run of the released
slice whose bench is ``urr_top4``'s (``signoff/urr_slice_top4.toml``). The
grid is ``urr_top``'s: M9 supply straps every 3.125 um from x = 5.08 um, M8
straps every 5.4 um, and M7 pairs every 10.773 um landing on the slices' M6
pins. The figures of the table are estimates, for the reasons given under
Estimates.
