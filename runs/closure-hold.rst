Flat hold and the slice budgets (hold-1)
========================================

Our flat timing of the routed top (both netlists, every slice copy with its
own SPEF) missed hold at three endpoints on the layout of ``a649902``, while
the slice's run and the top's run with the slice's view both passed:

* ``rpt_tready`` to ``u_formatter.credit_return``, -3.3 ps (slow, func and
  shift)
* ``scan_in[1]`` to ``u_formatter.g_slot[2]...q[58]/SI``, -5.1 ps (fast,
  shift)
* ``scan_in`` to ``g_slot[4]...q[118]/SI``, -1.6 ps (fast, shift)

None of them is a spine-to-slice path. All three start at top input ports,
whose budgets count from the register nearest the mean clock arrival. Flat,
that mean takes in the slices' 24,144 flops, so the reference was a slice
flop (``g_slice[4].u_slice/...s3_capture[24]``, 502.9 ps early at slow). The
top's own runs read the slices as views, so their mean comes from the 8,171
flops of the spine and west region: 567.6 against 544.3 ps at slow, 339.4
against 319.2 ps at fast. The flat run therefore launched these inputs about
22 ps (slow) and 11 ps (fast) earlier than the top's run, and an input launch
gets no common-path credit to offset it. Timed with the top's reference, the
same endpoints read +18.4 ps (slow) and +5.5 ps (fast, shift) on the old
layout, as the top's run with the slice's view did. Spine-to-slice paths
agreed between the view and flat timing within 0.2 ps, so neither the view's
arcs nor the derates explain the miss.

The flat script now takes the top's own reference (the slices' flops left out
of the mean), as sign-off does at the top, and fails if the constraints do not
reach the reference through sign-off's mean-arrival procedure.

The slice's hold side
---------------------

The slice's budgets had ``-min 0`` on every port, so no run owned the hold
side of a spine-to-slice path. The clock table now derives it from the flat
layout for every port group, position and corner (the specification's section
on slice port budgets gives the formula), and fails where the slice's
constraints ask for less than the layout needs. The figures moved between
layout runs; the table gives the worst of the integrated layout before the
last change and the budget set from it, less 5 ps for that spread:

.. list-table::
   :header-rows: 1

   * - ports
     - the layout allows
     - budget (-min)
   * - ``op_*``
     - +27.0 ps
     - 0
   * - ``rst_n``
     - +39.6 ps
     - 0
   * - ``scan_in``
     - +27.7 ps
     - 0
   * - ``rsp_*``, ``init_done``
     - -50.4 ps (slice 3, slow, column register ``g_column[1].u_rsp_merge.out_tag[1]``)
     - -60
   * - ``scan_out``
     - -1.1 ps
     - -10

The responses must stay about 50 ps past the slice's reference because their
column registers are clocked up to 43 ps after the slice's mean, and the
derates below the branch point take the rest. The slice repairs that share:
at -50 its hold buffers went from 3.2% to 3.7% of cell area, and at -60 to
5.3%, with the slice's slow setup at +16.9 ps at the finish stage. A budget
of exactly -50 failed the check by 0.4 ps on the next layout run, which is why
the 5 ps of spread are now part of the rule. A first derivation from clock skew
alone (-60 on inputs) was rejected: the slice then failed its own setup and
hold, and hold buffers doubled.

Flat results on the integrated layout
-------------------------------------

``make measure-top``, both modes, three corners; paths in both directions
between the spine and every slice position (4,232 input and 1,072 output
endpoints in func, 1,080 in shift):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
     - spine to slice hold
     - slice to spine hold
   * - func, slow
     - +13.5 ps
     - +17.0 ps
     - +149.6 ps (slice 4)
     - +136.4 ps (slice 0)
   * - func, typical
     - +98.0 ps
     - +11.9 ps
     - +101.4 ps
     - +77.5 ps
   * - func, fast
     - +139.7 ps
     - +7.9 ps
     - +70.0 ps (slice 4)
     - +42.8 ps (slice 0)
   * - shift, slow
     - +530.8 ps
     - +17.0 ps
     - +149.6 ps
     - +136.4 ps
   * - shift, fast
     - +642.7 ps
     - +2.6 ps
     - +70.0 ps
     - +42.8 ps

Before, the same runs read -3.3 ps (func, slow) and -5.1 ps (shift, fast).
The whole block's worst hold, +2.6 ps in shift at the fast corner, is at a
top input port. Each new failure of the scripts was seen once on a bad input
(a 200 ps hold uncertainty with a false path into slice 3, inflated clock
derates, a slice constraint file with outputs at 0, a missing constraint
file).

Flat setup inside slice copy 0
------------------------------

After the hold fix, the same flat timing missed setup by 15.4 ps at two
endpoints inside ``g_slice[0]`` (slow, func): ``g_lane[11].u_lane.s3_capture[9]``
to ``g_lane[9].u_lane.s4_data[23]`` and ``[22]``. The same path read +17.1 ps
in the seven other copies and in the slice alone. It is not a spine-to-slice
path, and the launch and capture clocks of copies 0 and 1 differ by 0.1 ps.

What the reports showed (laypnr's ``report_checks -fields {input_pins slew
cap}`` and ``report_dcalc`` on copies 0 and 1 of the layout of ``e3d275a``):

* Every gate on the path has the same input slew, load and RC reduction (pi
  model) in both copies, yet ``_21604_`` (NOR2x1) took 41.8 against 32.8 ps,
  and ``_21640_``, ``_21641_``, ``_21643_`` and ``_21644_`` 4 to 15 ps more
  in copy 0.
* ``report_dcalc`` adds a term "Inputs that switch together" to those arcs in
  copy 0 only: +8.6 ps on ``_21604_`` B fall to Y rise, and -12.4 to -17.8 ps
  on the early arcs of ``_15905_`` (OA22x2), which drives it and whose inputs
  A1 and B1 both come from ``g_lane[11].u_lane.s3_report_select[1]`` through
  two buffers. The arrival windows of all inputs of these gates agree between
  the copies within 0.2 ps.
* laypnr's ``set_joint_inputs`` (default 1) times the inputs of a gate that
  carry one signal as switching together. With ``set_joint_inputs 0`` the path
  reads +17.67 ps in all eight copies and the worst setup of the block is
  +17.3 ps. Reading the copies' parasitics in the reverse order leaves the miss
  in copy 0.
* Sign-off times in OpenROAD, which has no such command and times each input
  of a gate on its own. The slice's sign-off run and the top's (with the
  slice's timing view) both pass setup.

Diagnosis: the miss is laypnr's joint-input term, which it applied to one of
eight identical copies and not to the slice alone, at equal arrivals, slews,
loads and parasitics. Nothing in the layout differs between the copies. Why
laypnr applies it to copy 0 only was not found.

Fix: the flat timing now takes sign-off's model (``set_joint_inputs 0``)
before its checks, and first prints the reading with inputs switching together
for each position as a note, so that the difference stays in view. The timing
check was seen to fail on a bad input once more after the change (60 ps of
setup uncertainty: -22.7 ps, 364 endpoints). The ``flat_setup`` row left
signoff/pending.

.. list-table:: Flat timing of the layout of ``e3d275a`` (``make measure-top``)
   :header-rows: 1

   * - figure
     - inputs switching together (before)
     - each input on its own (after)
   * - worst setup, slow, func
     - -15.4 ps (slice 0), 2 failing endpoints
     - +17.3 ps (``g_column[1].u_rsp_merge``), 0 failing
   * - the path in copy 0 / copies 1 to 7 / slice alone
     - -15.4 / +17.1 / +17.1 ps
     - +17.7 / +17.7 / +17.7 ps
   * - worst hold, fast (func and shift)
     - +5.4 ps
     - +5.4 ps
   * - spine to slice hold, fast
     - +58.7 ps (slice 4)
     - +58.7 ps (slice 4)
   * - slice to spine hold, fast
     - +69.4 ps (slice 0)
     - +69.4 ps (slice 0)
