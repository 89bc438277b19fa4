First route and sign-off (route-1 to route-4)
=============================================

Both levels now go from the netlist to GDS with committed scripts: clock
tree, global and detailed routing, a routed repair stage at the top, fillers,
the GDS merge, and the slice's abstract and one timing view per corner, each
written in a session of its own. The figures below come from the layout at
commit ``a649902`` and the sign-off configuration at ``1f9a76d``.

.. image:: images/urr_top_routed.png

.. image:: images/urr_slice_routed.png

Top congestion (route-1)
------------------------

The first global route of the top overflowed by 119,248 tracks. The router
reported that 6,555 nets had to leave the west region over about 3,090
tracks. The west region's fence held only the cells that carry a unit's name,
which after flat synthesis are the registers and kept cells. The formatter's
read multiplexers and the rest of the west-end logic were placed just east of
the fence, and 4,599 nets crossed its edge, against 779 a little further
east. The floorplan script now lets each unnamed gate join the region of most
of its named neighbours. The strip also took its fixed height of 178 um, so
the spine grew from 27 um to 48 um. The global route then had one track of
overflow, and detailed routing finished with 0 markers in 13 s.

Hold buffers (route-2)
----------------------

With the chains stitched by location, neighbouring flops on different
clock-gate branches were 40 to 50 ps apart, and a QN-to-SI link has no logic
to absorb that. Hold repair put 11.8% of the top's cell area into buffers.
Each chain now keeps the flops of one clock gate together.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers before
     - after
   * - urr_top
     - 11.8%
     - 3.3%
   * - urr_slice
     - 6.3%
     - 5.6%

Top clock tree and port registers (route-3)
-------------------------------------------

The tree builder's defaults made the top's tree 12 levels deep. The spine's
registers arrived from 561 to 696 ps after routing, past the 650 ps target.
Sink clusters of at most 24 within 30 um and only BUFx8 to BUFx24 brought that
to 511 to 610 ps. The builder's tree runs east from the west pin along the
middle of the spine (BUFx12f at x = 22, 111, 240 and 364 um, the last at the
middle of the strip) and branches from there to the columns, where its leaves
drive the slice pins and the spine flops, so we did not draw a trunk by hand.
Every clock net that drives further clock buffers has double width and
spacing on M6 and M7.

Port budgets count from the mean clock arrival, and two kinds of port register
were far from it. The formatter's output word and the ingress data registers
were loaded through clock gates, and a gate is clocked a whole gated branch
before its flops. ``rpt_tready`` to the output word missed by 40 ps, and after
the gates were delayed the ingress flops sat 80 ps after the mean, against
sign-off's 37 ps. Both now load through plain enables, and a clock-stage step
puts buffers in front of any port register clocked over 20 ps early.

Sign-off's reference register (route-4)
---------------------------------------

The flow times both corners in one session, and the SDC's mean-arrival helper
then picks a reference register that suits both. Sign-off times one corner at
a time. At the slow corner it picked a register whose late arrival was 56 ps
after the flow's, so sign-off read the event ports 33 ps short where the flow
read +11 ps::

    fail setup/func/SS: -0.032753 ns (at least 0), ul_evt_data[2] to
    u_ul_ingress.main_data_q[2]$_DFFE_PP_/D; 249 of 17189 endpoints miss

The flow now asks 60 ps more of the core ports' setup and 15 ps more of their
hold. The routed repair stage runs a second round under sign-off's own
budgets, and the finish stage records its figures under them.

.. list-table::
   :header-rows: 1

   * - sign-off slack at the top
     - setup
     - hold
   * - ports from the flow's reference
     - -32.7 ps
     - +3.3 ps
   * - 60 ps and 15 ps more in the flow
     - +23.9 ps
     - -10.3 ps
   * - second repair round under sign-off's budgets
     - +5.7 ps
     - +3.3 ps

Whole sign-off runs
-------------------

The slice's whole run passed 27 checks and failed one::

    FAIL  ir           1 of 2 items passed, 503 s
            fail drop/VSS: 0.511 % (at most 0.5), 3.58 mV at clkbuf_0__03907_ (16.848, 37.26)
    figures: ... power_mw=22.996 period_ns=0.74 setup_slack_ns=0.02352 hold_slack_ns=0.00866

The first whole run at the top gave each slice 0 mW. The top's sign-off
settings now load each slice with the slice run's 23.0 mW. The top's whole
run on the final layout gave::

    FAIL  clocks       14 of 16 items passed, 1009 s
            fail slew/func/TT: 67.491 ps (at most 60), u_formatter.g_slot[0].u_slot.q[14]$_DFF_P_/CLK; 15 of 8332 pins over
    FAIL  ir           0 of 2 items passed, 1100 s
            fail drop/VDD: 3.1844 % (at most 1.5), 22.3 mV at g_slice[1].u_slice (104.166, 144.747)
            fail drop/VSS: 3.1887 % (at most 1.5), 22.3 mV at g_slice[0].u_slice (104.166, 32.217)

The top's whole run took 62 minutes, 26 checks passed, among them slack in
both modes at every corner, equivalence with the RTL, crossings, LVS, DRC on
256 of the die's 1,278 windows, coverage (100% of 554 lines and 228 branches)
and mutants (30 of 30, control 19 of 20). It fails ``clocks`` and ``ir`` as
above, and ``levels`` because the slice's own run fails::

    figures: ... power_mw=188.25 period_ns=0.74 setup_slack_ns=0.005735 hold_slack_ns=0.003346
    SIGNOFF FAIL urr_top (not signed off): 26 passed; failed: ir, clocks, levels

The power figure of 188 mW contains the eight slices' 184 mW. runs/signoff.csv
holds the figures of both runs.

Own measurements
----------------

``make measure-slice measure-top`` on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - urr_slice
     - urr_top, flat
   * - setup, slow corner, func
     - 0
     - +21.8 ps
     - +7.4 ps
   * - hold, both corners and modes
     - 0
     - passes
     - -3.3 ps slow func, -5.1 ps fast shift
   * - latest clock arrival (mid of early and late)
     - 650 ps
     - 237 ps
     - 610 ps
   * - skew within a slice
     - 60 ps
     - 27 ps
     - 27 ps in every copy
   * - skew across the block
     - 120 ps
     -
     - 107 ps
   * - hold buffers
     - under 7% of area
     - 3.3%
     - 2.7%
   * - SLVT
     - at most 35%
     - 13.1% of cells
     - 6.3% of cells, 4.5% of area
   * - utilization, channels
     - 62% at the start, channels at most 12 um
     - 65.3% routed
     - channels 9.83 um
   * - scan shift
     - every chain
     - 2 chains of 1,509
     - 9 chains, 4,142 the longest

What is open
------------

The top's drop is twice its share, the slice's is 0.011 points over, 15 clock
pins at the top are over the typical-corner slew limit, and flat hold misses
by 3 to 5 ps at three endpoints. signoff/pending lists the sign-off misses
with their figures.
The grid at the top (M7 straps of 0.544 um every 10.8 um, M8 and M9 straps of
1.6 um every 25 um) was sized before the slices' current was counted, and is
the next change.
