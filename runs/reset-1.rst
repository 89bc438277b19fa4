Resets that assert at once (reset-1)
====================================

Both reset inputs used to be sampled like data. ``core_rst_n`` passed a
two-flop synchronizer with no reset of its own, the stretch register and the
three-stage reset pipelines, so the registers behind the event and report
ports (``ready_q`` in the ingress, ``out_valid_q`` in the formatter) cleared
only on the seventh edge after the pin fell. ``mgmt_rst_n`` reached the
register block two edges late. A reset of the minimum length (4 cycles)
therefore ended before the event ports stopped: events were taken with
``core_rst_n`` already high again, report beats left while it was low, and a
``CMD`` write on the first mgmt edge of a reset ran.

reset-1 is the mend and the layouts of both tops that carry it: urr_top
(eight slices, called 2.2 below) and urr_top4 (four slices). The slice does
not change, and its DEF keeps the released digest.

The mend
--------

Each reset input now goes only to the asynchronous clears of a two-flop reset
synchronizer in its own domain (``urr_reset_sync``, first stage tied to 1).
Its output falls with the pin. In the core it empties every reset pipeline
and gates each pipeline's output, so every region is in reset from the first
edge that samples the pin low; in mgmt it is the reset of the register block
and the mailbox's mgmt side. The release is as before: two edges in the
synchronizer, the stretch, and pipelines of one depth. The four synchronizer
flops are the only ones with an asynchronous clear (``DFFASRHQNx1``, freed in
synthesis only for a level that holds the synchronizer) and are on no chain.

The bench's ``resets_min`` run now drives both event streams in every cycle
with a record streaming when a 4-cycle core reset falls, and a ``CMD`` write
and a ``DESC_READ`` at 12 offsets on the first mgmt edges of a reset. On the
reset files of ``3c2fb5c`` it fails with edge errors alone
(``make reset-edges-sees-fix``)::

   passes on the RTL        6.7s  build/tb/verilator/run.test=resets_min,seed=9,reset_contract.log
   fails on late resets     6.6s   17 core and   7 mgmt edge errors alone  build/tb/late_resets/...
   reset edge: core edge 4 after the fall (core_rst_n high again): ul_evt_ready high with ul_evt_valid, a transfer
   reset edge: mgmt edge E: SNAP_RESET of session 1023 written to CMD with mgmt_rst_n low ran, 1 record headers on rpt_tdata

Sign-off's comparison with the RTL then asked for ``"sync": false`` on both
top resets in the design files, and its crossings check for both flops of
each synchronizer in the reset entry.

The release path across the strip
---------------------------------

The first layout of the eight-slice top (reset-1a) missed at placement, and
more after the tree:

.. code-block:: text

   3_place_timing.rpt   g_slice[7].u_slice/rst_n (urr_slice) 1060.1 1147.9  -87.9 (VIOLATED)
   4_cts.log            Startpoint: u_core_reset.u_sync.sync_q$_DFF_PN0_
                        Endpoint: g_slice[7].u_slice   ...   -154.4   slack (VIOLATED)

The synchronizer's output now runs from the west region to every reset
pipeline, the east slices' included, in one cycle. Its only clocked change is
the release (it falls only through the clear), and the release comes while
every pipeline is empty and the stretched reset is low for 16 cycles. A rise
that arrives up to three cycles late therefore changes no register but the
stretch counter, which starts on it. The constraints give those paths four
cycles and keep one for the stretch counter. An SBY k-induction proves the
claim on the RTL: two pipelines of each kind, one of each pair fed the rise
three cycles late, give the same region reset in every cycle; with a stretch
of 2 cycles it finds a counterexample (``make reset-release-proof``).

The fall itself is timed as an asynchronous path: the timer follows the
synchronizers' clear-to-output arcs, and the reset inputs' bound of one core
period (740 ps, no hold or removal check) reaches every register that the
fall reaches.

The fall into the slices
------------------------

With the multicycle path the next layout (reset-1b) met sign-off's slack
checks in the hierarchical view, but our flat timing of it failed:

.. code-block:: text

   FAIL setup    worst slack -43.0 ps, 89 failing endpoints
   Startpoint: core_rst_n (input port)
   Endpoint: g_slice[6].u_slice/g_lane[11].u_lane.s2_capture_select[2]$_SDFF_PP0_
     519.0 at the slice's rst_n pin, 752.2 at the register, required 709.2

Each slice's pipeline output was gated like the others, so the fall had to
cross the strip and then the slice's own reset distribution, about 230 ps,
within the bound. The slice's timing view credits about 87 ps of that inside
path, so the top's flow saw it met. A flow-only bound of 550 ps at the slice
pins (reset-1c) met it flat, but moved the tree, and our clock table then
found the slices' output hold budget broken (-69.3 ps allowed against the
budget's -60).

No port reaches a slice but through the spine, which is in reset from the
first edge, so the slices need not reset on that edge. Their pipelines are now
emptied by the synchronizer and not gated: a slice resets an edge later, from
its pipeline's last stage, and the fall crosses the strip only to registers.
The documents say where the slices differ.

The routed repair's shift round
-------------------------------

The top's routed repair had a round in the shift mode, added for a scan
input's hold. It read the shift constraints over func's, and since the SDC
reader only adds, ``scan_en`` stayed at func's 0 and func's false paths on
the scan ports stayed: the round never saw the chains' first links. A first
mend with a second timing mode kept both modes in force, and the record after
it read shift's clock-crossing bound on ``scan_en`` (setup -5,370.6 ps on
urr_top4's 5_eco). The round now takes func's false paths off the scan ports
and reads shift with ``scan_en`` held at 1. Judged in shift alone, it then put
hold buffers on the formatter's ``rpt_tready`` paths, which took 22 ps of
func setup (reset-1d: -22.2 ps at 6_finish); a last func round under
sign-off's budgets follows it now (reset-1e).

Every routed level and every stage that changes a routed database now also
records shift's setup and hold at both corners on a line of its own, and CI's
routed gate fails on either mode (``make routed-figures-bad`` shows it failing
on a shift hold miss and on a missing shift line).

The derivative's port registers
-------------------------------

urr_top4's first layout with the mend (top4-2) failed one item of
sign-off's clock check in signoff-9:

.. code-block:: text

   fail port_skew/func/FF/core_clk: 0.037179 ns (at most 0.037),
        u_top.u_dl_ingress.skid_data_q[1]$_DFFE_PP_/CLK at 0.2117, mean 0.2488; 5 of 341 port registers over

The clock stage gives a delay buffer to a port register that the tree clocks
more than 15 ps before the mean, judged at the slow corner only. The
downlink ingress registers were inside that at the slow corner and 37.2 ps
early at the fast one. The stage now judges both corners (top4-3).

Layouts
-------

The layouts are built by ``make finish-top`` and ``make finish-top4`` from
committed scripts at eight threads; reset-1e and top4-3 repeat exactly in a
fresh clone (DEF digests ``9da16185`` and ``f2d30c98``). Figures are the
flow's (slow and fast corners, the flow's extraction) and our flat
measurement's.

.. list-table::
   :header-rows: 1

   * - stage
     - urr_top reset-1a
     - reset-1b
     - reset-1e (2.2)
     - urr_top4 top4-2
     - top4-3 (3.0)
   * - placed setup
     - -87.9 ps
     - +8.1 ps
     - +44.2 ps
     - +58.1 ps
     - +58.1 ps
   * - after the tree, setup / hold
     - -154.4 / +5.8 ps
     - -0.7 / +6.5 ps
     - -1.7 / +6.5 ps
     - +14.3 / +6.0 ps
     - +11.6 / +6.0 ps
   * - routed, func setup / hold
     - not routed
     - +29.0 / +12.0 ps
     - +27.0 / +12.0 ps
     - +45.2 / +20.0 ps
     - +22.0 / +20.0 ps
   * - routed, shift setup / hold
     - not routed
     - +121.3 / +12.0 ps
     - +36.4 / +12.0 ps
     - +153.9 / +14.6 ps
     - +82.3 / +14.6 ps
   * - flat setup (slow) / hold (fast)
     -
     - -43.0 / +20.5 ps
     - +24.3 / +10.5 ps
     - passed in signoff-9
     - +23.1 / +10.5 ps
   * - cells routed, hold buffers
     -
     - 27,029, 2.1%
     - 27,352, 3.0%
     - 19,694, 4.4%
     - 19,738, 4.3%

.. image:: images/urr_top_routed_2_2.png

Flat figures of reset-1e
------------------------

``make measure-top`` on reset-1e, flat across both levels with extracted
parasitics and each input of a gate timed on its own, as sign-off times:

.. code-block:: text

   timing_func_slow   PASS setup   worst slack 24.3 ps, 0 failing endpoints
   timing_func_fast   PASS hold    worst slack 10.5 ps, 0 failing endpoints
   timing_func_fast   PASS spine to slice hold goal   worst slack 53.1 ps, goal at least 5.0 ps
   timing_shift_slow  PASS setup   worst slack 36.4 ps, 0 failing endpoints
   timing_shift_fast  PASS hold    worst slack 10.5 ps, 0 failing endpoints
   clock_table        PASS insertion slow   592.0 ps to the latest flop or macro clock pin (at most 650)
   clock_table        PASS skew block slow  106.4 ps (at most 120)
   clock_table        PASS core port skew slow   22.5 ps ... (goal at most 33)
   clock_table        FAIL hold budget rsp_*/init_done func output -min -60 ps on 132 ports, this layout allows at most -93.8
   clock_slew         PASS core_clk clock pins goal   worst 48.2 ps, 0 of 32540 over the goal of 54 ps
   cell_shares        PASS hold buffers 3.0% of cell area (under 7%), SLVT 7.5% of cells

What was not met
----------------

Our clock table checks the slices' port budgets against the top's clock. In
reset-1e the output hold budget of the slices' response ports (``-min -60``
ps) is broken at slices 4 and 5: their capture registers in column 2's
response merge sit behind a clock gate on a leaf that the tree clocks late,
93.8 ps after the slices' port registers at the fast corner, so the layout
allows at most -93.8 ps. The flat hold on those paths, timed with the slices'
own netlists, is +34.3 ps. The flow does not yet place the slices' capture
registers on the tree; reset-1b met the budget (-54.2 ps) with the same
scripts by the tree's clustering alone. The layouts that replaced reset-1e
and top4-3 mend it (runs/resp-1.rst).

Sign-off
--------

signoff-9 is ``make signoff`` in a fresh clone of ``d8fbfc3``. It rebuilt
the slice with its released DEF digest and both tops, ran the placed and
routed slack checks (both modes), the spare checks and our own checks, and
signed off the slice and the eight-slice top:

.. code-block:: text

   SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS urr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals  setup_slack_ns 0.025334 (at least 0.02), hold_slack_ns 0.008991 (at least 0.005), clock_slew_ps 48.858 (at most 54)
   clocks port_skew/func/SS/core_clk: 0.023239 ns (at most 0.037)
   ir     drop/VDD 0.85171 % (at most 1.5), drop/VSS 0.954 % (at most 1.5)
   exceptions  note: the multicycle paths at constraints/urr_top.sdc:174 to 177 need the project's proof (make reset-release-proof)

Of the own checks all passed but ``make measure-top`` (the slices' output
hold budget, above). Its sign-off run of urr_top4 (top4-2) failed the clock
check's fast-corner port skew by 0.18 ps, and was stopped; top4-3 was built
again in the same clone at ``f424346`` (DEF digest ``f2d30c98``) and signed off
there with a whole run of its own:

.. code-block:: text

   SIGNOFF PASS urr_top4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals  setup_slack_ns 0.022224 (at least 0.02), hold_slack_ns 0.017565 (at least 0.005), clock_slew_ps 23.818 (at most 54)
   clocks port_skew/func/FF/core_clk: 0.024684 ns (at most 0.037), u_top.u_dl_ingress.skid_data_q[1]$_DFFE_PP_/CLK at 0.2247, mean 0.2494
   ir     drop/VDD 0.76929 % (at most 1.5), drop/VSS 0.64 % (at most 1.5)
   mutants  note: survivor 21 (all): rtl/common/urr_reset_sync.sv:16: u_top.u_core_reset.u_sync.meta_q is never reset

Our derivative's checks at ``f424346`` passed: flat timing (setup +23.1 ps,
hold +10.5 ps, spine-to-slice hold +45.4 ps), clock table (insertion 438 ps,
block skew 93.3 ps, core port skew 20.6 ps), clock slew 36.7 ps, hold
buffers 4.4% and SLVT 11.3%, scan shift, spares (442, 1.57%) and their
pictures, hand-off, pin order, and the routed gate in both modes for all
three levels.

Survivor 21 readies the event ports one edge early, since the first stage
already holds 1 at the release. The bench now requires the 152nd edge after
the rise, which the specification gives, and the mutant fails it (``event
ports ready on edge 151 after core_rst_n rose, not 152``); that check came
after the run, so the run's own mutant figure does not count it.

