Release 1.0 (release-1)
=======================

``RELEASE=1 make signoff`` in a clone of commit ``e3d275a`` rebuilt nothing
(the clone had built both levels from the RTL at ``1be146d``, and the commits
since change no input of the layout), ran a whole sign-off run of each level
under the release bars, built the hand-off views and ran our own scripts. It
took 84 minutes, 66 of them in the top's sign-off run, most of that in DRC.
Both levels are signed off. doc/release.rst records the release.

.. image:: images/urr_top_routed.png

.. image:: images/urr_slice_routed.png

::

    PASS build (2 s)
    PASS routed_figures (0 s)
    PASS signoff_slice (946 s)
    PASS signoff_top (3937 s)
    SIGNOFF PASS urr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS handoff (2 s)
    PASS pin_order (0 s)
    PASS scan_shift (21 s)
    PASS reset_x (1 s)
    PASS measure_slice (18 s)
    FAIL measure_top
    signoff: 9 passed, 1 failed

From the top's run::

    PASS  ir           2 of 2 items passed, 1163 s
    PASS  clocks       16 of 16 items passed, 651 s
    PASS  drc          3 of 3 items passed, 3929 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=188.81 period_ns=0.74 setup_slack_ns=0.028014 hold_slack_ns=0.003367 ...

    ir drop/VDD pass 1.0273 % (at most 1.5), 7.19 mV at clkbuf_leaf_3_clk_leaf_1_net (361.746, 62.91)
    ir drop/VSS pass 0.95 % (at most 1.5), 6.65 mV at clkbuf_leaf_13_clk_leaf_0_net (23.544, 65.88)
    clocks slew/func/TT pass 53.992 ps (at most 60), u_formatter.g_slot[12].u_slot.q[26]$_DFF_P_/CLK; 0 of 8332 pins over
    clocks port_skew/func/SS/core_clk pass 0.029264 ns (at most 0.037)
    mutants all pass 100 % (at least 85), 30 of 30 caught

From the slice's run::

    ir drop/VDD pass 0.20943 % (at most 0.5), 1.47 mV at g_desc[0].u_desc_ram.u_macro (71.455, 56.208)
    ir drop/VSS pass 0.224 % (at most 0.5), 1.57 mV at clkbuf_0_core_clk (81.918, 50.22)
    mutants all pass 86.667 % (at least 85), 26 of 30 caught
    figures: ... power_mw=22.984 period_ns=0.74 setup_slack_ns=0.022801 hold_slack_ns=0.008981 ...

Own measurements
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - urr_slice
     - urr_top, flat
   * - setup, slow, func
     - 0
     - passes
     - -15.4 ps at 2 endpoints in slice copy 0, otherwise passes
   * - hold, three corners, both modes
     - 0
     - passes
     - +5.4 ps worst; spine-to-slice +58.7 ps, slice-to-spine +69.4 ps
   * - clock insertion (slow), skew in a slice, across the block
     - 650, 60, 120 ps
     -
     - 578 ps, 26 ps, 104 ps
   * - clock-pin slew at typical
     - 60 ps
     - passes
     - passes at every corner and mode
   * - slice budgets against the layout
     - the layout's need
     -
     - passes (responses need -42.5 ps, budget -60)
   * - hold buffers, SLVT (cells)
     - 7%, 35%
     - 5.3%, 12.9%
     - 2.2%, 9.8%
   * - channels
     - at most 12 um
     -
     - 9.83 um

The one miss is listed as ``flat_setup`` in signoff/pending: the path
``g_lane[11].u_lane.s3_capture[9]`` to ``g_lane[9].u_lane.s4_data[23]`` reads
-15.4 ps in ``g_slice[0]`` and +17.1 ps in the seven other copies and in the
slice alone. Loads, slews and parasitics of its nets are equal in copies 0 and
1, and four gates on it (``_21640_``, ``_21641_``, ``_21643_``, ``_21644_``)
are 4 to 15 ps slower in copy 0. We did not find why.

Not run in release-1: sign-off's lock check, which has nothing to compare in a
clone outside the project's checkout (``signoff lock`` passed in the checkout),
and the slice's directed bench, which a release does not count.
