Release 2.0 signed off (signoff-5)
==================================

signoff-5 is ``make signoff`` in a fresh clone of commit ``ee7af05``. It
built both levels of release 2.0 from the RTL to GDS, ran a whole sign-off
run on the slice and then on the top, and ran our own checks beside them. It
took 2 hours 33 minutes by the machine's clock, from 23:45 to 02:18, on a machine
with 15 cores that also ran the landing checks for half an hour.

Three changes since signoff-4 closed the top. The formatter's head slot is
a kept word, the top's floorplan places every pin from doc/pin_order.txt,
and two clock steps of the top's flow got bounds (below). The top's layout
in the clone is byte for byte the one made in the working tree before the
run (layout-2f, same DEF digest).

.. image:: images/urr_top_routed_2_0.png

.. image:: images/urr_top_spares_2_0.png

The second picture shows the top's spare clusters (green): twenty in the west
region, two on the arbiters and fourteen spread along the spine. The
slice's layout and pictures are those of signoff-4 (runs/signoff-4.rst).

Verdicts::

    SIGNOFF PASS urr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS urr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: 15 passed, 0 failed

From the slice's run::

    PASS  slack        36 of 36 items passed, 261 s
    PASS  clocks       10 of 10 items passed, 466 s
    PASS  drc          3 of 3 items passed, 1221 s
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=22.999 period_ns=0.74 setup_slack_ns=0.028324 hold_slack_ns=0.01027 ...

From the top's run::

    PASS  slack        36 of 36 items passed, 1065 s
    PASS  clocks       16 of 16 items passed, 1528 s
    PASS  ir           2 of 2 items passed, 1825 s
    PASS  mutants      2 of 2 items passed, 3755 s
    PASS  drc          3 of 3 items passed, 6208 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cell_area_um2=5159.6 wire_length_um=4.1443e+05 power_mw=188.95 period_ns=0.74 setup_slack_ns=0.039808 hold_slack_ns=0.007456 ...

    slack    setup/func/SS                0.039808 ns (at least 0), rpt_tready to u_formatter.count[3]$_SDFFE_PP0P_/D
    slack    hold/func/FF                 0.007456 ns (at least 0), u_ul_ingress.main_data_q[31]$_DFFE_PP_/QN to u_steering.g_slice[7].u_ul_fifo.g_entry[3].u_entry.q[31]$_DFF_P_/D
    clocks   port_skew/func/SS/core_clk   0.033647 ns (at most 0.037), u_ul_ingress.main_data_q[18]$_DFFE_PP_/CLK at 0.5646, mean 0.5309; 0 of 341 port registers over
    clocks   slew/func/TT                 47.393 ps (at most 60), u_formatter.g_slot[12].u_slot.q[126]$_DFF_P_/CLK; 0 of 8349 pins over
    ir       drop/VDD                     1.1977 % (at most 1.5), 8.38 mV at clkbuf_leaf_33_clk_leaf_1_net (362.232, 113.67)
    ir       drop/VSS                     1.3321 % (at most 1.5), 9.32 mV at clkbuf_leaf_35_clk_leaf_1_net (362.448, 113.4)
    mutants  all                          100 % (at least 85), 30 of 30 caught
    mutants  control                      100 % (at least 70), 20 of 20 caught
    coverage lines, branches              100 %, 560 of 560; 100 %, 230 of 230

The steps before the sign-off runs and our own checks::

    PASS build (1416 s)
    PASS routed_figures (0 s)
    PASS placed_slack (0 s)
    PASS spares (57 s)
    PASS signoff_slice (1514 s)
    PASS signoff_top (6218 s)
    PASS handoff (128 s)
    PASS pin_order (0 s)
    PASS scan_shift (41 s)
    PASS reset_x (2 s)
    PASS mutant_proofs (107 s)
    PASS measure_slice (33 s)
    PASS measure_top (206 s)
    PASS sequence_wrap (479 s)
    PASS register_port_1_1 (98 s)
    signoff: 15 passed, 0 failed

The placed slack step read slice +41.2 ps and top +60.8 ps against a bound
of -37.0 ps, and the routed figures step the flow's own slice +13.2 ps and
top +26.9 ps. The spare-cell checks kept all 612 of the top's spares from
placement to routing, and the near check failed, as it must, with one spare
in eight.

Flat timing and clock table of the top (``make measure-top``)::

    urr_top flat, func mode, slow corner
    PASS setup                          worst slack 24.3 ps, 0 failing endpoints
    PASS spine to slice setup           worst slack 105.7 ps at slice 7, 4232 endpoints over 8 positions
    PASS slice to spine setup           worst slack 108.8 ps at slice 3, 1072 endpoints over 8 positions

    urr_top flat, func mode, fast corner
    PASS hold                           worst slack 10.5 ps, 0 failing endpoints
    PASS spine to slice hold goal       worst slack 60.6 ps, goal at least 5.0 ps
    PASS slice to spine hold            worst slack 75.2 ps at slice 1, 1072 endpoints over 8 positions

    PASS insertion slow                 573.8 ps to the latest flop or macro clock pin (at most 650), 616.0 ps late
    PASS skew block slow                91.1 ps (at most 120)
    PASS core port skew slow            29.7 ps at u_ul_ingress.main_data_q[18]$_DFFE_PP_/CLK from the spine's mean of 526.1 ps, 341 port registers (goal at most 33)
    PASS core_clk clock pins goal       worst 46.8 ps, 0 of 32540 over the goal of 54 ps

Cause and fix
-------------

signoff-4 missed setup by 10.1 ps on ``rpt_tready`` into the formatter's
output word. The worst path showed the cause in the logic, not only in the
clock: synthesis had folded the load into the buffer's 20-way read, so the
input passed eight cells (a buffer, the load's OR, an inverter, two
rebuffers, an OA332 and two AND4) before the output word. The head slot is
now a kept word, and the read is built ahead of the load. In synthesis the
port reaches the output word through an OA21, the load's AND2 (133 loads,
buffered in layout) and one AO32. The top's placed setup went from -34.6 ps
to +60.8 ps. The change is structural only: the equivalence checker proved
the RTL of ``e938356`` equal to the netlist that synthesis made from the RTL
of ``7187a52`` (signoff-4's), and the top's bench and mutants pass.

The first layout of the new RTL (layout-2e, ``cc23a26`` before its clock
bound) ended the routed repair at -75.3 ps in the flow's own timing. The
repair's clock slew round had been kept because it mended the tree's own
slew limit (55.8 ps against 55.0 ps), but it took the core clock's skew from
122 ps to 181 ps and moved the register that the port budgets count from
60 ps later. The round is now bounded at 130 ps of skew and is undone. That
layout then met setup at +29.5 ps at sign-off, but its ``clocks`` check
failed on port skew: 41.2 ps against 37 ps, with seven ingress registers
behind one of the tree's port delay buffers. The buffer adds about 28 ps once
routed, and the flow gave one to any port register more than 5 ps before the
mean, so a register 6 ps early ended 22 ps late. Only registers more than
15 ps early now get one, and layout-2f ends at 33.6 ps in sign-off's item
(29.7 ps by our own clock table).

.. list-table:: The top's layouts of 2.0 after signoff-4, each judged by sign-off
   :header-rows: 1

   * - layout
     - change
     - setup, hold
     - core port skew
     - verdict
   * - layout-2e
     - kept head slot, pins from the pin plan, clock slew round bounded
     - +29.5 ps, +7.4 ps
     - 41.2 ps (limit 37)
     - the port skew limit broken
   * - layout-2f (signoff-5)
     - as layout-2e, port delay buffers only past 15 ps early
     - +39.8 ps, +7.5 ps
     - 33.6 ps
     - signed off

The floorplan now reads doc/pin_order.txt and makes each pin with the shape
that the pin placer gives its layer. It stopped, as it must, on three broken
copies of the plan: a port left out (``1 ports without a place:
rpt_tready``), a wrong direction (``rpt_tready is an input, the plan says
output``) and a pin 1 um off its edge (``is not flush with the west edge``).
``make pin-order-check`` and the ``pin_order`` step pass.

Goal checks of our own seen failing
-----------------------------------

Each goal check of ``make measure-top`` was run on a copy of a routed 2.0 top
(signoff-4's database) with one edit, made in an edit session of the layout
tool that routes only the changed nets, and on the unbroken copy:

.. list-table::
   :header-rows: 1

   * - goal check
     - edit
     - broken copy
     - unbroken copy
   * - clock pins goal (54 ps)
     - the leaf buffer ``clkbuf_leaf_12_clk_leaf_0_net`` from BUFx8 to BUFx4
     - FAIL, 55.9 ps on 10 pins
     - PASS, 45.8 ps
   * - core port skew slow (33 ps)
     - the leaf buffer ``clkbuf_leaf_32_clk_leaf_0_net`` (15 port registers)
       from BUFx8 to BUFx2
     - FAIL, 35.3 ps
     - PASS, 18.6 ps
   * - spine to slice hold goal (+5 ps)
     - one leaf buffer of slice 4's launch registers moved ahead of its clock
       gate, about 54 ps earlier
     - FAIL, +3.2 ps
     - PASS, +56.8 ps

The third edit also breaks the whole level's hold, so the goal was not seen
failing alone.

Before and after
----------------

.. list-table:: Release 1.1 against release 2.0
   :header-rows: 1

   * - figure
     - 1.1 (signoff-3)
     - 2.0 (signoff-5)
   * - setup, hold at sign-off, slice
     - +22.8 ps, +9.0 ps
     - +28.3 ps, +10.3 ps
   * - setup, hold at sign-off, top
     - +30.9 ps, +3.4 ps
     - +39.8 ps, +7.5 ps
   * - static drop (VDD, VSS), slice and top
     - 0.209%, 0.224%; 1.03%, 1.07%
     - 0.300%, 0.317%; 1.198%, 1.332%
   * - clock-pin slew at typical, slice and top
     - 42.0 ps; 57.1 ps
     - 36.0 ps; 47.4 ps
   * - core port skew at slow, top
     - 34.0 ps
     - 33.6 ps
   * - cells, slice and top (routed, spares included)
     - 16,012; 26,106
     - 16,582; 27,398
   * - spare cells, slice and top
     - none
     - 289 (1.56%); 612 (1.58%)
   * - standard-cell area, slice and top
     - 2,414 um2; 5,029 um2
     - 2,464 um2; 5,160 um2
   * - power at typical, slice and top
     - 23.0 mW; 188.9 mW
     - 23.0 mW; 189.0 mW
   * - mutants caught, slice and top (control)
     - 27 of 30 (19 of 20); 30 of 30 (19 of 20)
     - 27 of 30 (19 of 20); 30 of 30 (20 of 20)

What was not run or stays open
------------------------------

* signoff/pending holds no item. No run was made under the release bars
  (``RELEASE=1``).
* The top's static drop rose from 0.756% and 0.809% (signoff-4) to 1.198%
  and 1.332%, within the specification's 1.5%. The worst points are at two
  leaf clock buffers near x = 362 um, beside the middle channel. The cause
  was not looked into.
* Sign-off's core-clock port skew item reads 33.6 ps, within the 37 ps
  limit but 0.6 ps over the 33 ps that our clock table holds as the goal
  (29.7 ps there, counted from the spine's mean).
* The top's routed repair took about 15 minutes here (1 to 8 before): its
  first pass, under the flow's port margin, made twelve rounds on the
  formatter's output word, where setup and hold from ``rpt_tready`` now
  fight over the same 130 endpoints.
* The landing checks (``make ci``) passed 14 of 14 on a clean clone of
  ``ee7af05`` in 38 minutes beside this run, and in 36 minutes alone on
  ``ee76232``, over the 30 minutes aimed at. With the bench's own tests moved
  beside the flow they passed in 24 minutes on a clean clone of ``e360583``.
* The spine-to-slice hold goal was seen failing only on a copy that also
  breaks the whole level's hold.
