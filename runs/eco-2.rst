Release 2.1, a metal-only ECO on the 2.0 spares (eco-2, signoff-6)
==================================================================

Release 2.1 mends one weakness of the register port that 2.0 documented: a
``CMD`` access made while the core was in reset could be handed to the core
once it was ready again, run once, and still end with ``RESET``. The mend is
a change of the mgmt side of the command mailbox, made as a metal-only ECO on
the routed 2.0 top. Six spare cells of one cluster take the new logic, five
pins of existing cells move to other nets, and the wires of 19 nets change. No
cell is added, removed, moved or resized, and the slice does not change.

eco-2 is the ECO stage (``make spare-eco``) on the routed top of 2.0, rebuilt
by the flow from committed files with the DEF digest of signoff-5
(``be8091d6``). signoff-6 is ``make signoff RELEASE=1`` in a fresh clone of
``129738e``: both levels of 2.0 built, the ECO made, and sign-off run under
the release bars on the slice and the ECO'd top. It took 3 hours 19 minutes,
from 07:27 to 10:47; the top's run took 2 hours 23 minutes, most of it the
DRC deck on four threads, and the first 50 minutes shared the machine with a
CI run.

.. image:: images/urr_top_eco2_spares.png

The picture shows the ECO's corner of the west region (0 to 24 um, 48 to 66
um): the six used spares of cluster 05 in red, the free spares of the
neighbouring clusters in green, and the 20 changed nets in yellow, which run
west to the mailbox logic beside the register port's pins.

.. image:: images/urr_top_eco2_west.png

The second picture is the whole west region (0 to 80 um, 30 to 110 um) with
the same colours.

Cause and fix
-------------

The mgmt side sees ``core_ready`` through a two-flop synchronizer, two or
three ``mgmt_clk`` cycles late. At 80 ns and 100 ns a core reset with its
initialization (at least 148 ``core_clk`` cycles, about 110 ns) fits into
that delay. A request launched on the stale ready level then reaches a core
that is ready again and has seen the request low, so the core takes it and
runs the command. In 2.0 the mgmt side ended the access at the first fall of
``core_ready`` that it saw, and that fall, seen after the hand-over, was the
old one.

In 2.1 the mgmt side no longer ends the access at the fall. It keeps the
request up for three more cycles while its synchronizers refill, in the
fourth code of its 2-bit state register. If ``core_ready`` comes back in that
time, the core has taken the command after its reset (it holds the level low
for a request from before), and the access waits for the acknowledge.
Otherwise the access ends with ``RESET`` and the request drops, and the core
never takes it. The contract and its one exception (a command that finished
less than one ``mgmt_clk`` period before the reset reached the mailbox can end
with ``RESET``, because the reset clears the acknowledge) are in the
housefly-urr interface, Resets.

The change is ``eco/mailbox_ready_wait.patch``, applied by ``make`` to a copy
of the frozen sources. The gates come from ``eco/mailbox_ready_wait.edits``,
an edit list of 2.0's routed netlist written beside the patch:

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - function
   * - ``filled``
     - ``spare_05_nor_8``
     - the fill counter at 3, from its inverted bits
   * - ``launch_wait_unready``
     - ``spare_05_nor_9``
     - ``state[0]`` with ``ready_sync`` low
   * - ``done_n``
     - ``spare_05_aoi_10``
     - the new ``done``, inverted, driving 2.0's ``done`` net
   * - ``state0_hold``
     - ``spare_05_select_4``
     - ``state[0]`` holds in the waiting states while ready is low
   * - ``fill_clear``
     - ``spare_05_select_5``
     - the fill counter clears on entering the wait and at its ``RESET`` end
   * - ``request_clear_n``
     - ``spare_05_nand_6``
     - the request drops when an access to the core ends

The response select of the result register moves from ``WAIT_ACK`` alone to
both waiting states by moving one input pin, and 2.0's ``done`` gate loses
its output net. The first edit list had five gates and took the request's
clear from the new ``done`` directly. Sign-off's ``equiv`` and ``rtl`` checks
then found ``u_mailbox_mgmt.request_q``'s next state different from the RTL in
a state that is never reached (the launch wait with the request up), and the
equivalence checker's proof of the routed netlist ended undecided. The NAND
makes the request hold there as the RTL's does, and the proof then passes.

The ECO stage
-------------

``flow/urr_top/spare_eco.tcl`` reads the edit lists, finds the free spares (a
spare whose output is open and whose inputs sit on a tie net), and puts each
gate onto the nearest free spare of its kind to the mean place of the cells
that it meets. A gate with no free spare of its kind within 40 um stops the
stage with the gate, the kind and the nearest spare. The stage then moves the
pins, checks that every touched net has one driver, and takes the wires off
the nets whose pins changed. The held-wire route of 1.1 routes those nets with
every other net's wires held, and the finish checks the wiring. No repair
round runs, since it would add or resize cells. Nothing in the stage names
this change's cells or nets. The three sessions take under a minute.

From the stage (``build/pnr/urr_top_eco2/spare_mapping.txt``)::

    gate                     kind      spare                    cell                         x_um       y_um   from_um
    filled                   nor       spare_05_nor_8           NOR2x1_ASAP7_75t_R         11.502     56.025       5.6
    launch_wait_unready      nor       spare_05_nor_9           NOR2x1_ASAP7_75t_L         12.312     56.835       9.3
    done_n                   aoi       spare_05_aoi_10          AOI22x1_ASAP7_75t_R        10.530     56.835       5.6
    state0_hold              select    spare_05_select_4        AO22x1_ASAP7_75t_R         11.475     56.295       8.0
    fill_clear               select    spare_05_select_5        AO22x1_ASAP7_75t_R         11.475     57.645       9.8
    request_clear_n          nand      spare_05_nand_6          NAND2x1_ASAP7_75t_R        11.016     56.565       6.7
    eco route: 28040 nets held, 19 to route
    eco route: 0 markers after round 1
    eco route: 0 held nets released in all

``make spare-eco-too-far`` copies the start without the 44 NOR spares within
100 um of the first gate's spare and runs the mapping on it, which stops as
it must::

    spare eco: no free spare of kind nor within 40 um of gate filled at (6.1, 55.8) um; the nearest, spare_24_nor_8, is 180.7 um away

No register is used: the fourth state is a free code of the existing 2-bit
state register, so no spare flop joins the ``mgmt_clk`` tree or a scan chain.
The scan chains are those of 2.0, and the scan shift simulation passes on the
ECO'd top.

The changed nets differ from 2.0 on M1 to M6 and on the vias VIA12 to VIA56
(``make eco-layers``). M7 to M9, the power grid and every base layer are
2.0's.

Frozen figures and spares
-------------------------

Sign-off's ``frozen`` check compares the ECO'd top with the routed 2.0 top
(``signoff/urr_top_eco2.toml``) and keeps its base layers, pins, pin order and
outline, with no exception. The goals hold the cells added, removed, moved
and resized at zero; ``nets_rerouted`` is recorded.

The spare report after the ECO (``make spare-check-eco``) lists the six used
spares and what remains. A change the size of 1.1's (16 registers, 16 XOR,
32 NAND, NOR, AOI or OAI, 16 selects and 4 buffers) still fits within 50 um
of the snapshot controller::

    kind        cells   area um2   used   free
    aoi            36       5.25      1     35
    nand           72       6.30      1     71
    nor            72       6.30      2     70
    select         72       9.45      2     70
    all           612      81.36      6    606
    controller box 12.8 52.6 21.9 110.2 um, 368 of 606 free spares within 50 um (6 used and 0 half-used left out)
    NAND/NOR/AOI/OAI       32    128  15 carry gates, 16 reset gates (the scan flop has no reset) and the enable
    selects (AO22)         16     42  the field into bits 127:112 of the header beat
    PASS near u_snapshot_ctrl: the last change fits the free spares within 50 um

Function
--------

The bench checks the contract from the ports alone under ``+reset_contract``:
an access that ends with ``RESET`` leaves no effect after the reset (a
``DESC_WRITE``'s descriptor reads zero, a snapshot sends no record), an access
that ends with ``OK`` or ``REFUSED`` ran exactly once with its status and
data, and a snapshot that ends with ``RESET`` after it ran sent its record
within the exception's window. The runs sweep core and mgmt resets over every
stretch of a command, and, cycle by cycle, the core's return to ready near
the launch. ``make reset-contract-sees-fix`` runs them at 4, 80 and 100 ns::

    2.0 at 4 ns       3.9s  pass, 0 of 0 errors contract  build/tb/verilator/run.test=slow_mgmt,seed=21,reset_contract.log
    fails on 2.0     23.4s    8 contract errors alone     build/tb/verilator/run.test=slow_mgmt,seed=22,mgmt_period_ns=80,reset_contract.log
    fails on 2.0     26.6s    8 contract errors alone     build/tb/verilator/run.test=slow_mgmt,seed=23,mgmt_period_ns=100,reset_contract.log
    passes on 2.1     4.2s                            build/tb/release_2_1/verilator/run.test=slow_mgmt,seed=21,reset_contract.log
    passes on 2.1    32.0s                            build/tb/release_2_1/verilator/run.test=slow_mgmt,seed=22,mgmt_period_ns=80,reset_contract.log
    passes on 2.1    38.5s                            build/tb/release_2_1/verilator/run.test=slow_mgmt,seed=23,mgmt_period_ns=100,reset_contract.log

``make reset-contract-mutant`` makes three one-line mutants of the new wait
in a copy of 2.1's RTL (back to waiting for the acknowledge without looking
at ready, ``RESET`` without the refill, a wait that never ends with
``RESET``), and each fails the runs. The refill mutant survived the first
sweep; it shows only when the core is ready again within a few core cycles of
the launch, so the sweep gained that stretch. The 2.1 top's own sign-off
runs every bench run of the design file with the flag (``make bench-eco``).

The equivalence checker proves the synthesized patched RTL and the routed
ECO'd netlist equal to the patched RTL (``make eqcheck-eco
eqcheck-layout-spare-eco``).

Static drop of the top
----------------------

The top's worst static drop rose from 0.756% / 0.809% in the layout before
signoff-5 to 1.198% / 1.332% in signoff-5 (limit 1.5%), worst at two leaf
clock buffers near x = 362 um. We compared the two drop maps and the clock
tree's leaf clusters of both layouts. The grid is the same (identical special
nets) and so is the total power (189.2 and 188.9 mW). Both worst points lie
in the 9.8 um channel between slice columns 1 and 2 (x = 357.8 to 367.6 um),
whose rows are about 5.7 um wide between the slices' halos and are fed at
their two ends by the M5 straps at x = 359.9 and 365.3 um (VDD) and 360.1 and
365.5 um (VSS). The channel as a whole draws about the same (1.28 mW before,
1.20 mW now), but the clock tree builder now puts 48 of the 72 leaf buffers
of the top's two register trees into it, against 36 of 75 before, and stacks
them in a few rows at the mouths of the middle band. Four rows at y = 113.1
to 113.9 um, beside the south-west corner of slice 5, now hold 26 clock
buffers drawing 352 uW, where the densest four rows before held 14 drawing
171 uW. A second stack of 22 buffers and 301 uW at y = 62.4 to 63.2 um gives
8.4 mV. The buffers are not larger (mostly BUFx8), so the drop follows the
number of buffers per row: it rose 1.6 times as the local current doubled.
Which of the four layout changes between the two runs (pin placement, the
formatter's kept head slot, the routed repair's skew bound, the port-register
delay threshold) moved the buffers was not worked out.

A metal-only release cannot change the grid or the placement, and 2.1 keeps
2.0's drop. The next base layout should keep the leaf buffers of the top's
trees from stacking in the channel: block or pad the channel rows at y = 61
to 66 um and 111 to 116 um before the trees are built, or let the leaf
buffers sit by their registers, which lie 23 um from them on average. As a
guide, any four rows of the channel should hold no more clock buffer power
than the earlier layout's 170 uW, and the flow should report the densest
four-row clock power in the channel after the clock tree stage. If the grid
may change, a third M5 pair down the middle of the channel (x = 362.6 um)
would halve the rail run to a via stack, now up to 2.7 um.

Layout tool commands
--------------------

The routed repair of the top (``flow/urr_top/eco.tcl``) called two of the
layout tool's own commands, ``repair_routed_timing`` and
``repair_clock_tree``. They now sit behind hooks in ``tools/``, with the
extraction rules command, the held-wire route's wire walk and the ECO
finish's wiring check, each with the same arguments. A rebuild of both levels
from the slice's routing on gave byte-identical databases, views and
netlists, and the top's DEF kept signoff-5's digest (``be8091d6``); the ECO'd
top's DEF was the same too (``553e04e5``) before and after.

2.0 against 2.1
---------------

The 2.0 figures come from signoff-5, the 2.1 figures from signoff-6; the
flat figures are our own (``make measure-top``).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (signoff-5)
     - 2.1 (signoff-6)
   * - sign-off setup, both modes (goal +20 ps)
     - +39.8 ps
     - +39.8 ps
   * - sign-off hold, both modes (goal +5 ps)
     - +7.5 ps
     - +7.5 ps
   * - clock-pin slew at TT (goal 54 ps)
     - 47.4 ps
     - 47.4 ps
   * - core port skew, sign-off's item (limit 37 ps, goal 33 ps)
     - 33.6 ps
     - 33.6 ps
   * - flat setup, hold, spine-to-slice hold (goal +5 ps)
     - +24.3, +10.5, +60.6 ps
     - +24.3, +10.5, +60.6 ps
   * - static drop VDD / VSS (limit 1.5%)
     - 1.198% / 1.332%
     - 1.198% / 1.332%
   * - cells added, removed, moved, resized
     - the start
     - 0, 0, 0, 0
   * - base layers, pins, pin order, outline changed
     - the start
     - 0 changes each
   * - nets rerouted
     - the start
     - 19
   * - spares free of 612
     - 612
     - 606 (368 within 50 um of the snapshot controller)
   * - mutants caught, all and control
     - 100%, 100%
     - 100%, 100%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Verdicts of signoff-6 (3 hours 19 minutes)::

    SIGNOFF PASS urr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 19 passed, 0 failed

From the ECO'd top's run::

    slack    setup/func/SS                0.039815 ns (at least 0), rpt_tready to u_formatter.count[3]$_SDFFE_PP0P_/D
    slack    hold/func/FF                 0.007456 ns (at least 0), u_ul_ingress.main_data_q[31]$_DFFE_PP_/QN to u_steering.g_slice[7].u_ul_fifo.g_entry[3].u_entry.q[31]$_DFF_P_/D
    clocks   port_skew/func/SS/core_clk   0.033647 ns (at most 0.037), u_ul_ingress.main_data_q[18]$_DFFE_PP_/CLK at 0.5646, mean 0.5309; 0 of 341 port registers over
    clocks   slew/func/TT                 47.393 ps (at most 60), u_formatter.g_slot[12].u_slot.q[126]$_DFF_P_/CLK; 0 of 8349 pins over
    ir       drop/VDD                     1.1977 % (at most 1.5), 8.38 mV at clkbuf_leaf_33_clk_leaf_1_net (362.232, 113.67)
    ir       drop/VSS                     1.3321 % (at most 1.5), 9.32 mV at clkbuf_leaf_35_clk_leaf_1_net (362.448, 113.4)
    frozen   base_layers                  0 changes
    frozen   pins                         0 changes
    mutants  all                          100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants  control                      100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    drc      deck                         ran 258 rules; markers in build/signoff/urr_top_eco2/drc/violations.txt
    record   setup_slack_ns               0.039815, recorded as 0.039815 (within 0.0148)
    figures: ... cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=19 power_mw=188.95278989475082 setup_slack_ns=0.039815 hold_slack_ns=0.007456 ...


What failed or was not checked
------------------------------

* The ports cannot show when a ``DESC_WRITE``, ``DESC_READ`` or
  ``DROP_COUNT`` finished in the core, so the exception's one-period bound is
  checked for snapshots only.
* The ports cannot show whether a ``DESC_READ``, ``DROP_COUNT`` or snapshot
  that ended with ``RESET`` ran after the reset: the reset clears the
  descriptors, so such a snapshot is refused and leaves nothing. Only a
  ``DESC_WRITE`` shows a run after the reset, and all eight contract errors
  on 2.0's RTL at each slow period are of that kind.
* A ``DESC_WRITE`` run both before and after the reset is seen only when its
  acknowledge came before the core was ready again.
* The bench takes the reset's arrival at the mailbox as the fall of
  ``core_rst_n`` plus 8 ``core_clk`` cycles; the event ports went low after 7.
* The contract runs use one seed at each period.
* The bench's netlist runs were tried by hand once on the synthesized 2.1 top
  (a contract run at 100 ns and two runs without the flag passed, with the
  kit's simple flop models; with its table models the flops raced the SRAM
  models on gated clocks). Sign-off's gate-level check runs the bench on both
  netlists with its own models.
* No spare register was used, so the stage's handling of a new register (its
  leaf, its chain) was not exercised; the edit list would name both.
* 2.1 keeps the top's static drop of 2.0 (1.198% / 1.332%).
