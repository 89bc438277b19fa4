Full sign-off from a fresh clone (signoff-2)
============================================

``make signoff`` in a fresh clone of commit ``cbfd226``, with an empty build
folder, synthesized both levels, proved them equal to the RTL, laid them out
to GDS, proved the routed netlists equal, ran a whole ``signoff run --record``
at each level, built the hand-off views and ran our own checks. It took 95
minutes: 9 to build both levels, 15 for the slice's sign-off run and 67 for
the top's, most of that in DRC. Every step passed.

.. image:: images/urr_top_routed.png

.. image:: images/urr_slice_routed.png

::

    PASS build (547 s)
    PASS routed_figures (1 s)
    PASS signoff_slice (899 s)
    PASS signoff_top (4034 s)
    SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS urr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS handoff (67 s)
    PASS pin_order (0 s)
    PASS scan_shift (26 s)
    PASS reset_x (1 s)
    PASS measure_slice (24 s)
    PASS measure_top (130 s)
    signoff: 10 passed, 0 failed

The clone sat beside the project's checkout, so sign-off's lock check ran
(2 of 2 items at each level). ``record`` is not applicable in a recording
run, which wrote runs/signoff.csv again with the same figures. The layout is
the one of release-1: the routed DEF files and netlists are identical byte
for byte, and so are the pictures. The GDS files differ only in their time
stamps.

From the top's run::

    PASS  slack        36 of 36 items passed, 424 s
    PASS  clocks       16 of 16 items passed, 867 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  mutants      2 of 2 items passed, 2448 s
    PASS  drc          3 of 3 items passed, 4025 s
    figures: ... power_mw=188.81 period_ns=0.74 setup_slack_ns=0.028014 hold_slack_ns=0.003367 ...

    clocks   port_skew/func/SS/core_clk   0.029264 ns (at most 0.037)
    clocks   slew/func/TT                 53.992 ps (at most 60)
    ir       drop/VDD                     1.0273 % (at most 1.5), 7.19 mV at clkbuf_leaf_3_clk_leaf_1_net (361.746, 62.91)
    ir       drop/VSS                     0.95 % (at most 1.5), 6.65 mV at clkbuf_leaf_13_clk_leaf_0_net (23.544, 65.88)
    mutants  all                          100 % (at least 85), 30 of 30 caught

From the slice's run::

    figures: ... power_mw=22.984 period_ns=0.74 setup_slack_ns=0.022801 hold_slack_ns=0.008981 ...
    ir       drop/VDD                     0.20943 % (at most 0.5)
    ir       drop/VSS                     0.224 % (at most 0.5)
    clocks   slew/func/TT                 42.023 ps (at most 60)
    mutants  all                          90 % (at least 85), 27 of 30 caught

Flat timing of the routed top (``make measure-top``), which now times each
input of a gate on its own as sign-off does (runs/closure-hold.rst)::

    urr_top flat, func mode, slow corner
    note: with inputs that switch together (laypnr's default, not sign-off's), worst setup slack under 50 ps by position, in ps: outside the slices 17.3, slice 0 -15.4, slice 1 17.1, ...
    PASS setup                          worst slack 17.3 ps, 0 failing endpoints
    PASS spine to slice setup           worst slack 123.0 ps at slice 0, 4232 endpoints over 8 positions
    PASS slice to spine setup           worst slack 57.8 ps at slice 5, 1072 endpoints over 8 positions

    urr_top flat, func mode, fast corner
    PASS hold                           worst slack 5.4 ps, 0 failing endpoints
    PASS spine to slice hold            worst slack 58.7 ps at slice 4, 4232 endpoints over 8 positions
    PASS slice to spine hold            worst slack 69.4 ps at slice 0, 1072 endpoints over 8 positions

    PASS insertion slow                 577.9 ps to the latest flop or macro clock pin (at most 650), 618.2 ps late

.. list-table:: Against release-1 (same layout)
   :header-rows: 1

   * - figure
     - release-1 (``e3d275a``)
     - signoff-2 (``cbfd226``)
   * - verdicts
     - PASS, PASS (release bars)
     - PASS, PASS
   * - own checks
     - 9 passed, 1 failed (flat setup -15.4 ps)
     - 10 passed, 0 failed
   * - flat setup, slow, func
     - -15.4 ps (slice 0, inputs switching together)
     - +17.3 ps (each input on its own)
   * - flat hold, fast
     - +5.4 ps
     - +5.4 ps
   * - built from the RTL in the same run
     - no (built at ``1be146d``)
     - yes

Not in this run: the release bars (release-1 passed them on the same
layout), and the mutant proofs, which ``make signoff`` runs from commit
``c3235ef`` on (``make mutant-proofs`` passed on its own on ``3d861fe``, in 71
s).
