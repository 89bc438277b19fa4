Full sign-off of releases 1.0 and 1.1 from a fresh clone (signoff-3)
=====================================================================

``make signoff`` in a fresh clone of commit ``c2a8f9a``, with an empty build
folder, built both levels of 1.0 from the RTL to GDS, made the ECO of 1.1 on
the routed 1.0 top with both its equivalence proofs, ran a whole ``signoff run
--record`` on the slice, the 1.0 top and the ECO'd top, built the hand-off
views of both tops and ran our own checks. It took 314 minutes on a machine
with 15 cores at 2.0 GHz, about twice the time of signoff-2's machine: 14 to
build both levels, 9 for the ECO and its proofs, 26 for the slice's sign-off
run, 125 for the 1.0 top's and 115 for the ECO'd top's, most of each top run
in DRC and mutants, and 25 for our own checks. Every step passed, 19 of 19.

An earlier start of the same run, on commit ``f53f399``, was ended by the
machine's shutdown during the ECO'd top's sign-off run and left no result.
The commits between the two change only run records, pictures and the
picture script's area option, which the layout does not use.

.. image:: images/urr_top_routed.png

.. image:: images/urr_top_eco1_west.png

The 1.0 pictures of this run are identical byte for byte to those committed
with signoff-2, and the ECO'd top's west end, scaled to 1000 pixels, equals
the committed picture pixel for pixel. SHA-256 prefixes of this run's
layouts, for later comparison: 1.0 top DEF ``963683c4f4527900``, slice DEF
``be2c851e6cdd51c6``, ECO'd top DEF ``c74a6ceb39e3bc71`` and GDS
``7f0447cb54c91da8``.

::

    PASS build (860 s)
    PASS routed_figures (1 s)
    PASS eco1_build (543 s)
    PASS signoff_slice (1563 s)
    PASS signoff_top (7476 s)
    PASS signoff_top_eco1 (6882 s)
    SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS urr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS urr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS handoff (204 s)
    PASS pin_order (0 s)
    PASS pin_order_eco1 (8 s)
    PASS scan_shift (35 s)
    PASS reset_x (3 s)
    PASS mutant_proofs (108 s)
    PASS measure_slice (45 s)
    PASS measure_top (203 s)
    PASS eco1_bench (210 s)
    PASS eco1_wrap (480 s)
    PASS eco1_reset_x (3 s)
    PASS eco1_scan_shift (29 s)
    PASS eco1_measure (188 s)
    signoff: 19 passed, 0 failed

From the ECO'd top's run::

    PASS  equiv        6 of 6 items passed, 137 s
    PASS  frozen       7 of 7 items passed, 390 s
            note: placement: frozen.except allows 16 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  slack        36 of 36 items passed, 938 s
    PASS  clocks       16 of 16 items passed, 1523 s
    PASS  ir           2 of 2 items passed, 1725 s
    PASS  mutants      2 of 2 items passed, 4301 s
            note: survivor 93 (control): .../urr_top_eco1/src/rtl/top/urr_mailbox_core.sv:64: u_mailbox_core.armed_q inverted
    PASS  drc          3 of 3 items passed, 6866 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=188.87 setup_slack_ns=0.030853 hold_slack_ns=0.003368 ...

    frozen   ports, pins, pin_order, outline, placement, clock_tree   0 changes each
    goals    cells_added      137 (at most 200)
    goals    cells_removed    16 (at most 32)
    goals    cells_moved      0 (at most 0)
    goals    cells_resized    9 (at most 20)
    goals    nets_rerouted    261 (at most 400)
    clocks   port_skew/func/SS/core_clk   0.033955 ns (at most 0.037), u_formatter.out_data_q[40]$_SDFFE_PP0P_/CLK at 0.5674, mean 0.5335
    clocks   slew/func/TT                 57.076 ps (at most 60), u_mailbox_core.executing_q$_SDFF_PP0_/CLK
    ir       drop/VDD                     1.0271 % (at most 1.5), 7.19 mV at clkbuf_leaf_3_clk_leaf_1_net (361.746, 62.91)
    ir       drop/VSS                     1.0677 % (at most 1.5), 7.47 mV at clkbuf_leaf_13_clk_leaf_0_net (23.544, 65.88)
    mutants  all                          100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants  control                      95 % (at least 70), 19 of 20 caught

Flat timing and clock table of the ECO'd top (``make measure-top-eco1``)::

    urr_top_eco1 flat, func mode, slow corner
    PASS setup                          worst slack 17.7 ps, 0 failing endpoints
    PASS spine to slice setup           worst slack 123.0 ps at slice 0, 4232 endpoints over 8 positions
    PASS slice to spine setup           worst slack 57.8 ps at slice 5, 1072 endpoints over 8 positions

    urr_top_eco1 flat, func mode, fast corner
    PASS hold                           worst slack 5.4 ps, 0 failing endpoints
    PASS spine to slice hold            worst slack 58.9 ps at slice 4, 4232 endpoints over 8 positions
    PASS slice to spine hold            worst slack 69.4 ps at slice 0, 1072 endpoints over 8 positions

    PASS insertion slow                 579.5 ps to the latest flop or macro clock pin (at most 650), 624.8 ps late
    PASS skew block slow                105.9 ps (at most 120)

.. list-table:: The top before and after the ECO, both from this run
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

The 1.0 figures of both levels are those of signoff-2 and release-1, digit for
digit. ``record`` is not applicable in a recording run, which wrote
runs/signoff.csv again with the same 1.0 figures and added the ECO'd top's.

Not in this run: the release bars (``RELEASE=1``). release-1 passed them on
the same 1.0 layout, and 1.1 has had no run under them. Sign-off's ``lock``
check ran and passed at every level, since the clone sat beside the project's
checkout. The top's
control mutant ``u_mailbox_core.armed_q`` inverted (92 at the 1.0 top, 93 at
the ECO'd top) survives at both, for the reason given in the release notes,
release 1.1.
