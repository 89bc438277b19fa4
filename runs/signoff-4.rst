Release 2.0 layouts and their sign-off (signoff-4)
=================================================

signoff-4 built both levels of release 2.0 from the RTL to GDS and ran a
whole sign-off run on each. ``make signoff`` in a fresh clone of commit
``f282830`` built both levels and ran the slice's whole run, which ended
``SIGNOFF PASS urr_slice``. The top of that commit placed with a drop-count
pipeline stage 330 um from its source and was replaced before its own run:
the clone was brought forward to ``b9180df``, whose commits after
``f282830`` change only the top's floorplan and placement scripts, the scan
shift's count of spare flops, the routed-figures check's pending key and the
pending list, so make rebuilt the top alone. The top's whole run and our own
checks then followed the remaining steps of ``scripts/signoff.sh`` one by
one. It took about three hours, from 19:15 to 22:15 by the machine's clock:
17 minutes to build both levels, 44 for the slice's run, 10 to rebuild the
top, 117 for the top's run and 20 for our own steps, partly side by side, on
a machine with 15 cores that ran the landing checks and trial layouts at the
same time.

An earlier start on ``ead2844`` was stopped after the build, when its top
turned out 0.864 um narrower than 1.x (``make pin-order-check``). The
outline was then restored, but the pin order still differs (below).

.. image:: images/urr_top_routed_signoff_4.png

.. image:: images/urr_top_spares_signoff_4.png

The second picture shows the top's spare clusters (green), twenty in the west
region, two on the arbiters and fifteen in the spine.

.. image:: images/urr_slice_spares_2_0.png

Verdicts::

    SIGNOFF PASS urr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL urr_top (not signed off): 26 passed; failed: slack, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

From the slice's run::

    PASS  slack        36 of 36 items passed, 279 s
    PASS  clocks       10 of 10 items passed, 525 s
    PASS  drc          3 of 3 items passed, 1180 s
    PASS  mutants      2 of 2 items passed, 1374 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... setup_slack_ns=0.028324 hold_slack_ns=0.01027 clock_slew_ps=36.025 ir_drop_pct=0.3174 power_mw=22.999 ...

From the top's run::

    PASS  mutants      2 of 2 items passed, 3857 s
    PASS  drc          3 of 3 items passed, 6978 s
    FAIL  slack        35 of 36 items passed, 1050 s
            fail setup/func/SS: -0.010145 ns (at least 0), rpt_tready to u_formatter.out_data_q[116]$_SDFFE_PP0P_/D; 40 of 17223 endpoints miss, by 0.154 ns in all
    FAIL  goals        4 of 5 items passed, 0 s
            fail setup_slack_ns: -0.010145 (at least 0.02)
            pass hold_slack_ns: 0.010636 (at least 0.005)
            pass clock_slew_ps: 46.99 (at most 54)
    figures: ... power_mw=189.20 setup_slack_ns=-0.010145 hold_slack_ns=0.010636 clock_slew_ps=46.99 ...

    clocks   port_skew/func/SS/core_clk   0.027487 ns (at most 0.037)
    ir       drop/VDD                     0.756 % (at most 1.5)
    ir       drop/VSS                     0.80943 % (at most 1.5)
    mutants  all                          100 % (at least 85), 30 of 30 caught
    mutants  control                      100 % (at least 70), 20 of 20 caught

The pending rows for ``slack`` and ``goals`` were added to the clone while
the run went on, after sign-off had read the list, so the run ends FAIL; with
the rows it would end OPEN.

Our own steps on the top::

    PASS handoff (126 s)
    FAIL pin_order (0 s)
        doc/pin_order.txt build/handoff/urr_top/pin_order.txt differ: byte 367, line 7
    PASS scan_shift (38 s)
    PASS reset_x (2 s)
    PASS mutant_proofs (105 s)
    PASS measure_slice (35 s)
    FAIL measure_top (228 s)
        FAIL timing_func_slow: FAIL setup    worst slack -8.7 ps, 34 failing endpoints
    PASS sequence_wrap (442 s)
    PASS register_port_1_1 (72 s)
    own steps: 7 passed, 2 failed

The steps before the sign-off runs passed: build, routed figures (the top's
setup listed as ``urr_top_routed_setup``), placed slack (slice +41.2 ps, top
-34.6 ps against a bound of -37.0 ps) and the spare-cell checks.

Flat timing and clock table of the top (``make measure-top``)::

    urr_top flat, func mode, slow corner
    FAIL setup                          worst slack -8.7 ps, 34 failing endpoints
    PASS spine to slice setup           worst slack 117.4 ps at slice 0, 4232 endpoints over 8 positions
    PASS slice to spine setup           worst slack 63.3 ps at slice 0, 1072 endpoints over 8 positions

    urr_top flat, func mode, fast corner
    PASS hold                           worst slack 10.5 ps, 0 failing endpoints
    PASS spine to slice hold goal       worst slack 64.9 ps, goal at least 5.0 ps
    PASS slice to spine hold            worst slack 71.7 ps at slice 5, 1072 endpoints over 8 positions

    PASS insertion slow                 579.0 ps to the latest flop or macro clock pin (at most 650), 620.8 ps late
    PASS skew block slow                101.8 ps (at most 120)
    PASS core port skew slow            25.9 ps at u_ul_ingress.main_data_q[46]$_DFFE_PP_/CLK from the spine's mean of 534.5 ps, 341 port registers (goal at most 33)
    PASS core_clk clock pins goal       worst 47.7 ps, 0 of 32540 over the goal of 54 ps

Cause and attempts
------------------

The top misses setup by 10.1 ps at the slow corner, on the paths from
``rpt_tready`` to the enables of the formatter's 130-bit output word. The
input's 370 ps budget counts from the register nearest the mean clock
arrival, here a gated steering flop. The output word's registers are clocked
about 20 ps before it, and both clock paths pay the 5% derate in full, about
50 ps at 530 ps of insertion, so the 310 ps inside the block shrink to some
240 ps for an enable that fans out to 130 registers. 1.x met it by 28 ps.
With the spares the west region is fuller, and the enable's buffer tree is
longer.

.. list-table:: The attempts on the top's setup, each judged by sign-off
   :header-rows: 1

   * - layout
     - change
     - setup, hold
     - core port skew
     - verdict
   * - layout-2a
     - no spares, west region 21 um (not the 1.x outline)
     - +32.1 ps, +5.5 ps
     - 33.5 ps
     - the setup goal met, but no spares and the wrong outline
   * - layout-2b
     - spares before the timed placement, west region 21 um
     - +17.1 ps, +9.7 ps
     - not read
     - the goal missed by 2.9 ps, the wrong outline
   * - signoff-4
     - 1.x outline (west 22 um), spares after the placement's repair, the
       drop count's pipeline unfenced
     - -10.1 ps, +10.6 ps
     - 27.5 ps
     - setup missed
   * - layout-2d
     - as signoff-4, with the registers that capture core inputs clocked
       10 ps past the mean
     - +3.7 ps, +9.9 ps
     - 44.9 ps (limit 37)
     - the port skew limit broken, not kept

The mend we expect to hold is in the logic rather than the tree: the output
word's enable should come from a register, with a skid entry that holds one
beat while ``rpt_tready`` is low, so that the input only reaches a few
registers. That changes the formatter's RTL and is left for the next layout.

Before and after
----------------

.. list-table:: Release 1.1 against release 2.0
   :header-rows: 1

   * - figure
     - 1.1 (signoff-3)
     - 2.0 (signoff-4)
   * - setup, hold at sign-off, slice
     - +22.8 ps, +9.0 ps
     - +28.3 ps, +10.3 ps
   * - setup, hold at sign-off, top
     - +30.9 ps, +3.4 ps
     - -10.1 ps, +10.6 ps
   * - static drop (VDD, VSS), slice and top
     - 0.209%, 0.224%; 1.03%, 1.07%
     - 0.300%, 0.317%; 0.756% / 0.809%
   * - clock-pin slew at typical, slice and top
     - 42.0 ps; 57.1 ps
     - 36.0 ps; 47.0 ps
   * - core port skew at slow, top
     - 34.0 ps
     - 27.5 ps
   * - cells, slice and top (routed, spares included)
     - 16,012; 26,106
     - 16,582; 26,950
   * - spare cells, slice and top
     - none
     - 289 (1.56%); 629 (1.61%)
   * - standard-cell area, slice and top
     - 2,414 um2; 5,029 um2
     - 2,464 um2; 5,190 um2
   * - power at typical, slice and top
     - 23.0 mW; 188.9 mW
     - 23.0 mW; 189.2 mW
   * - mutants caught, slice and top (control)
     - 27 of 30 (19 of 20); 30 of 30 (19 of 20)
     - 27 of 30 (19 of 20); 30 of 30 (20 of 20)

What was not run or stays open
------------------------------

* The top is not signed off: setup misses by 10.1 ps and the setup goal of
  +20 ps with it, both listed in signoff/pending with their cause.
* The top's pin order differs from doc/pin_order.txt in 276 of its 334 pins
  (the ``pin_order`` step fails). The floorplan keeps the outline, but the pin
  placer puts the pins from the netlist's connections, and the 2.0 netlist
  differs from 1.x's. The mend is to place every pin where
  doc/pin_order.txt has it.
* The flat timing of ``make measure-top`` fails setup by 8.7 ps at 34
  endpoints, the same paths that sign-off finds.
* signoff-4 is not one ``make signoff`` from one commit: the slice's part
  ran at ``f282830`` and the top's at ``b9180df``, step by step.
* The new goal checks of our own (core port skew, the 54 ps slew goal, the
  spine-to-slice hold goal) pass on this layout and have not yet been seen to
  fail on a bad one. The scan shift's new check of spare flops on a chain was
  seen to fail once, on a copy of the slice's netlist with a chained flop
  renamed ``spare_``.
