Response capture leaves (resp-1)
================================

The slices share one set of port budgets, and the hold side of their
responses (``rsp_*`` and ``init_done``) is ``-min -60`` ps: a response
stays 60 ps past the slice's mean clock arrival, so a spine register that
captures it may be clocked up to that much later than the slice's port
registers. Our clock table (``make measure-top``) derives what each layout
allows at every position and fails when the slice asks for less.

signoff-9's ``make signoff`` (runs/reset-1.rst) failed that step on the
eight-slice top's layout reset-1e:

.. code-block:: text

   rsp_*/init_done  slice 4  fast     426.5   178.0   203.8   182.1   208.8   333.6   -93.7  g_column[2].u_rsp_merge.u_data.q[119]$_DFF_P_, clk_tree_east_west_1
   rsp_*/init_done  slice 5  fast     426.5   178.0   203.8   182.0   208.7   333.6   -93.8  g_column[2].u_rsp_merge.u_data.q[119]$_DFF_P_, clk_tree_east_west_1
   FAIL hold budget rsp_*/init_done func output -min -60 ps on 132 ports, this layout allows at most -93.8

so no single run had passed every level and every own check, and the
releases that named signoff-9 were not signed off by it. resp-1 is the
mend in the clock stage that both tops share, and the layouts of both tops
made with it: resp-1 (``urr_top``, release 2.2) and top4-4 (``urr_top4``,
release 3.0). The slice does not change and keeps its released DEF digest.

The cause
---------

The trunk script hung every top register and clock gate on the leaf of its
nearest column, and the tree builder made one tree under each leaf. Column
2's response merge (``g_column[2].u_rsp_merge``), whose data register sits
behind a clock gate and is spread from x = 299 to 434 um by the placer, came
out at the end of its leaf's deepest branch. The clock path of its latest
register in reset-1e, at the fast corner:

.. code-block:: text

   clk_tree_east_west_1/Y (column 2's tap)                     195.6
   clk_leaf_2/Y                                                 210.2
   clkbuf_0_clk_leaf_2_net/Y   fanout 14, 52 fF                 252.4
   u_data.u_clock_gate.u_icg/CLK   slew 98 ps, wire 32 ps       284.6
   clkbuf_1_0__f__09509_/Y     at (362.9, 61.0), 71 fF          350.5
   clkbuf_leaf_11__09509_/A    slew 135 ps, wire 44 ps          394.9
   g_column[2].u_rsp_merge.u_data.q[119]$_DFF_P_/CLK            413.0

The slices' port registers are clocked at 333.6 ps there, so the register was
about 80 ps late before the derates below the tap, and 93.8 ps with them.
Nothing in the flow placed the capture registers of the slices' responses
on the tree; reset-1b had met the budget (-54.2 ps) with the same scripts by
the builder's clustering alone. Flat hold on those paths passed (+34.3 ps)
only because the released slice holds its responses longer than its budget
asks.

The mend
--------

``flow/urr_top/clock_trunk.tcl``, which both tops use, now gives each
column a second leaf buffer on its tap, one row south of it. Its net takes
the registers that the column's two slices' response outputs reach, found by
query from the slices' ``rsp_*`` and ``init_done`` pins; a register behind a
clock gate takes the gate with it. In both tops that is six sinks a column,
133 registers: the clock gate of the response merge's 128-bit data
register, the merge's valid and two tag registers, and the two slices'
``init_seen_q`` bits in the ready tracker. A column leaf left with no sink is removed:
in the eight-slice top, column 3's leaf had held only its response merge.
The tree builder makes the response leaves' trees as every leaf's, and the
leaf delays bring each leaf to the slices' port registers' mean.

The leaf delays (``delay_leaf`` in ``flow/common/clock_balance.tcl``, now
shared by both tops' clock stages) put a BUFx4f after a leaf buffer, a round
at a time, until the mean arrival at its registers is within 10 ps of the
slices' port registers. Without the response registers, column 2's leaf tree
came out 12 ps early, and one BUFx4f, which drives the leaf's 85 um of wire
to its tree, made it 57 ps late. A round whose BUFx4f overshoots by more than
10 ps now swaps it for a stronger buffer, up to a BUFx24 (column 2's leaf:
+25.2 ps, 13.6 ps after the target). From the clock stage's log of resp-1:

.. code-block:: text

   clock trunk: column at x = 448.908 um, 6 response capture sinks on clk_response_2_net
   clock trunk: clk_leaf_3 drives no sink and is removed
   clk_leaf_2_net: 1961 registers, mean arrival 525.2 ps (target 511.6) after 1 delay buffers: BUFx24_ASAP7_75t_R 25.2
   clk_response_0_net: 133 registers, mean arrival 507.5 ps (target 511.6) after 3 delay buffers: BUFx4f_ASAP7_75t_R 51.9, BUFx4f_ASAP7_75t_R 21.2, BUFx6f_ASAP7_75t_R 6.5
   clk_response_2_net: 133 registers, mean arrival 511.3 ps (target 511.6) after 1 delay buffers: BUFx4f_ASAP7_75t_R 51.5

The first four-slice layout with the mend (top4-4a) passed our flat checks,
but a sign-off run of its timing group alone failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mgmt_rst_n

The clock stage's setup repair had taken out the placement's buffer on
``mgmt_rst_n``, which then drove the clears of the mgmt reset synchronizer
directly. The clock stage now gives an input port whose loads are not all
buffers a buffer again after setup repair, before hold repair
(``restore_input_buffers``); in top4-4 that is ``mgmt_rst_n`` alone, and in
the eight-slice top no port, so resp-1 is the same layout with or without it.

Layouts
-------

Both layouts are built by ``make finish-top`` and ``make finish-top4`` from
committed scripts at eight threads, from the placements of reset-1e and
top4-3, which do not change. Figures are the flow's (slow and fast corners,
the flow's extraction).

.. list-table::
   :header-rows: 1

   * - stage
     - urr_top reset-1e (before)
     - resp-1 (2.2)
     - urr_top4 top4-3 (before)
     - top4-4 (3.0)
   * - after the tree, setup / hold
     - -1.7 / +6.5 ps
     - -4.2 / +3.6 ps
     - +11.6 / +6.0 ps
     - +5.0 / +6.4 ps
   * - clock registers after the tree, slow corner
     - 496 to 571 ps
     - 492 to 540 ps
     - 346 to 435 ps
     - 346 to 396 ps
   * - routed, func setup / hold
     - +27.0 / +12.0 ps
     - +25.5 / +12.0 ps
     - +22.0 / +20.0 ps
     - +78.0 / +19.6 ps
   * - routed, shift setup / hold
     - +36.4 / +12.0 ps
     - +70.5 / +12.0 ps
     - +82.3 / +14.6 ps
     - +145.9 / +19.6 ps
   * - cells routed, hold buffers
     - 27,352, 3.0%
     - 26,640, 2.5%
     - 19,738, 4.3%
     - 19,630, 4.1%
   * - DEF digest
     - ``9da16185``
     - ``f1569358``
     - ``f2d30c98``
     - ``7998244e``

.. image:: images/urr_top_routed_resp_1.png

.. image:: images/urr_top_clock_resp_1.png

The clock picture shows the tree's buffers of resp-1 after the clock stage.
The builder still legalizes many of them along the fences' edges and at the
spine's mouths between the slice columns, as in 2.0 and 2.2 before
(README, Noticed).

.. image:: images/urr_top4_routed_top4_4.png

Flat figures
------------

``make measure-top`` on resp-1 and ``make measure-top4`` on top4-4, flat
across both levels with extracted parasitics, in the working tree before
signoff-10 and again in it:

.. code-block:: text

   urr_top resp-1
   timing_func_slow   PASS setup   worst slack 24.3 ps, 0 failing endpoints
   timing_func_fast   PASS hold    worst slack 10.5 ps, 0 failing endpoints
   timing_func_fast   PASS spine to slice hold goal   worst slack 52.0 ps, goal at least 5.0 ps
   clock_table        PASS insertion slow   556.7 ps to the latest flop or macro clock pin (at most 650), 598.6 ps late
   clock_table        PASS skew block slow  69.2 ps (at most 120)
   clock_table        PASS core port skew slow   9.2 ps ... (goal at most 33)
   clock_table        PASS hold budget rsp_*/init_done func output -min -60 ps on 132 ports, this layout allows at most -44.2
   clock_slew         PASS core_clk clock pins goal   worst 42.7 ps, 0 of 32540 over the goal of 54 ps
   cell_shares        PASS hold buffers 2.5% of cell area (under 7%), SLVT 9.5% of cells

   urr_top4 top4-4
   timing_func_slow   PASS setup   worst slack 24.3 ps, 0 failing endpoints
   timing_func_fast   PASS hold    worst slack 10.5 ps, 0 failing endpoints
   timing_func_fast   PASS spine to slice hold goal   worst slack 61.4 ps, goal at least 5.0 ps
   clock_table        PASS insertion slow   409.4 ps to the latest flop or macro clock pin (at most 650), 443.6 ps late
   clock_table        PASS skew block slow  66.7 ps (at most 120)
   clock_table        PASS core port skew slow   23.3 ps ... (goal at most 33)
   clock_table        PASS hold budget rsp_*/init_done func output -min -60 ps on 132 ports, this layout allows at most -22.8
   clock_slew         PASS core_clk clock pins goal   worst 36.7 ps, 0 of 18124 over the goal of 54 ps
   cell_shares        PASS hold buffers 4.2% of cell area (under 7%), SLVT 9.2% of cells

The response budget's worst position in resp-1 is still column 2 (slices 4
and 5, -44.2 ps at the fast corner, against -93.8 before); the other columns
lie between -8.6 and +12.0 ps. The flat setup figure of both tops is the
slice's own worst path; the flat hold figure of 10.5 ps lies inside the
slices too.

Sign-off
--------

signoff-10 is ``make signoff`` in a fresh clone of ``22c09dc``, from 10:15
to 12:49 on this machine. It rebuilt the slice with its released DEF digest
(``29dc3647``) and both tops with the digests above (``f1569358`` and
``7998244e``, the same as in the working tree), ran the placed and routed
slack checks (both modes), the spare checks and our own checks, and signed
off all three levels; every step passed:

.. code-block:: text

   SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS urr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS urr_top4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 25 passed, 0 failed

From the eight-slice top's run (``build/signoff/urr_top/report.json``):

.. code-block:: text

   goals  setup_slack_ns 0.028572 (at least 0.02), hold_slack_ns 0.005822 (at least 0.005), clock_slew_ps 43.29 (at most 54)
   clocks port_skew/func/SS/core_clk: 0.01046 ns (at most 0.037), u_dl_ingress.main_data_q[41]$_DFFE_PP_/CLK at 0.5414, mean 0.531
   ir     drop/VDD 0.77914 % (at most 1.5), drop/VSS 0.84757 % (at most 1.5)
   power  189.18 mW; mutants 100 % (control 100 %); lines and branches 100 %

and from ``urr_top4``'s:

.. code-block:: text

   goals  setup_slack_ns 0.081546 (at least 0.02), hold_slack_ns 0.016413 (at least 0.005), clock_slew_ps 24.995 (at most 54)
   clocks port_skew/func/FF/core_clk: 0.030307 ns (at most 0.037), u_top.u_dl_ingress.skid_data_q[32]$_DFFE_PP_/CLK at 0.2155, mean 0.2458
   ir     drop/VDD 0.48971 % (at most 1.5), drop/VSS 0.51714 % (at most 1.5)
   power  104.34 mW; mutants 90 % (27 of 30), control 85 % (17 of 20); lines and branches 100 %

Our own checks in the same run, among them:

.. code-block:: text

   PASS measure_top (163 s)      hold budget rsp_*/init_done func output -min -60 ps on 132 ports, this layout allows at most -44.2
   PASS measure_top4 (94 s)      hold budget rsp_*/init_done func output -min -60 ps on 132 ports, this layout allows at most -22.8

The slice's figures in signoff-10 equal signoff-5's. runs/signoff.csv holds
the figures that signoff-10 recorded. CI (``make ci`` through ``.ci/run``)
passed 27 of 27 steps in 35 minutes on a clean clone of ``22c09dc`` with an
empty HOME, beside signoff-10.

What was not met
----------------

Nothing that sign-off or our own checks judge. Left as they are:

* The eight-slice top's sign-off hold is +5.8 ps, 0.8 ps over the project's
  goal of +5 ps (reset-1e: +9.0 ps). Its worst path runs from the uplink
  ingress register ``main_data_q[18]`` on column 2's leaf to slice 1's
  steering FIFO on column 1's, whose clocks part at the trunk's centre; the
  flow's routed repair reads +12.0 ps there.
* Six mutants of ``urr_top4``'s draw survived (three of the draw, three
  controls), all of them seen in earlier draws: an SRAM read gate stuck
  enabled, a bit of the drop count's saturation value, the flip's epoch term
  inverted in one slice, a flow lane's merge match stuck at 1, the core
  mailbox taking a request while executing, and the response gate's reset
  term.
* The clock stage still leaves many tree buffers on the fences' edges and at
  the spine's mouths (the clock picture above).
* No run under the release bars has been made.
