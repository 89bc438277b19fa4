housefly-urr integration notes
==============================

housefly-urr is delivered as a hardened block, ``urr_top``, that contains eight
placed copies of the hardened slice ``urr_slice``. It sits in a strip of about
710 by 178 um between the uplink pipeline to the north and the downlink
pipeline to the south, with its host-facing pins on the west edge. Its ports and
their behaviour are given in the housefly-urr interface.

Hand-off
--------

Nothing below exists yet. Each item is written by the run named beside it, and
make builds the views from the routed databases into ``build/``, which is not
committed.

.. list-table::
   :header-rows: 1

   * - item
     - contents
     - comes from
   * - routed slice
     - ``urr_slice``: GDS, LEF, Liberty for the slow and fast corners,
       netlist, SPEF per corner, SDC for ``func`` and ``shift``
     - the slice's routed run, not produced yet
   * - routed top
     - ``urr_top`` with the slices merged: GDS, LEF, Liberty per corner,
       netlist, SPEF per corner, SDC for ``func`` and ``shift``
     - the top's routed run, not produced yet
   * - slice port budgets
     - input and output delays of the slice's pins
     - written from the top's placement, not produced yet
   * - pin order for the neighbours
     - order and position of the north, south and west pins
     - written by the top's pin placement, not produced yet
   * - flat timing reports
     - setup and hold across both levels at both corners, with extracted
       parasitics
     - our flat timing run on the routed top, not produced yet
   * - clock reports
     - insertion, skew, and clock arrival at each slice's port registers and
       at each macro class in all eight positions
     - the same flat run, not produced yet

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
     - 4.0 ns (250 MHz) in ``func``, 10 ns in ``shift``, asynchronous to
       ``core_clk``
   * - ``core_rst_n``
     - low for at least 4 ``core_clk`` cycles with the clock running
   * - ``mgmt_rst_n``
     - low for at least 4 ``mgmt_clk`` cycles with the clock running

Both resets are active low and may change at any time relative to either clock,
since each is synchronized inside the block. Either may be applied alone. The
event ports become ready within 200 ``core_clk`` cycles of ``core_rst_n``
rising. The block's clock tree may take up to 650 ps from the west pin to
any flop or macro clock pin.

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
with 4 fF.

Scan chains
-----------

Scan shifts at 100 MHz with ``scan_en`` high and both clocks at 10 ns. Chain
lengths are written by the routed run from the stitched netlist and are not
known yet.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - contents
   * - 0 to 7 (chain k)
     - core
     - a share of the spine and west-region core flops, then both chains of
       ``u_slice_k``
   * - 8
     - mgmt
     - the register block and the mgmt side of the mailbox

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Setup is
timed at SS, 0.63 V and 100 C, and hold at FF as well. Signals route up to M7,
and M8 and M9 carry only the supply mesh. The chip feeds that mesh from bumps 50
um apart on each rail, over the whole block. The block's static drop of 2% is
counted from the bumps (1.5% in the top's grid and 0.5% inside a slice). Any
drop ahead of the bumps belongs to the chip.

Figures
-------

Each figure above that is not a requirement comes from a run. ``runs/`` keeps a
table of the runs (stage reached, WNS, TNS, hold, overflow, DRC count, area)
and a short record of each run that decided something. No run has been
recorded yet.
