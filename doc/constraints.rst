Timing constraints
==================

housefly-urr runs on two asynchronous clocks. ``core_clk`` (740 ps) runs the
event path, the slices, the snapshot controller and the report stream, and
``mgmt_clk`` (4 ns) runs the register port. Each level has one constraint
file, ``constraints/urr_top.sdc`` and ``constraints/urr_slice.sdc``, which
covers both modes. Times are in ps and loads in fF, the units of the ASAP7
Liberty files.

Modes
-----

The mode is taken from the Tcl variable ``mode``, else from ``SIGNOFF_MODE``,
and is ``func`` unless one of them says ``shift``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``core_clk``
     - ``mgmt_clk``
   * - func
     - 0
     - 740 ps
     - 4000 ps
   * - shift
     - 1
     - 10,000 ps
     - 10,000 ps

``scan_en`` is held by case analysis, so func times only the functional paths
and shift only the chains. Every clock gate is an ICG whose test enable is
``scan_en``, which opens all gates in shift.

Clocks and variation
--------------------

Both clocks get the specification's uncertainty of 20 ps for setup and 8 ps
for hold, in both modes. On-chip variation is a flat derate of 5% early and
late on every cell and net, clock and data alike. The SRAM macros
(``fakeregfile_128x64`` and ``fakeram7_64x28``) have a typical view only, so
their cells are derated by 10% each way instead, to cover the slow and fast
corners that their view lacks. Slack that rests on the SRAM view is an
estimate for that reason.

Port budgets of the top
-----------------------

A budget is the time spent outside the block, counted from the mean clock
arrival at the port registers. The constraint files take the reference from
``at_mean_arrival`` of the sign-off helper: before clock tree synthesis that
is the clock itself, and after it a register clock pin near the mean arrival.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.
The top's own runs read the slices as timing views, so its reference is a
spine register. Flat timing of the top keeps that reference and leaves the
slices' flops out of the mean, which would otherwise move it about 25 ps
earlier at the slow corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, in and out
     - shift, in and out
   * - ``ul_evt_*``, ``dl_evt_*``
     - core
     - 300 ps
     - 5000 ps
   * - ``rpt_*``
     - core
     - 370 ps
     - 5000 ps
   * - ``reg_*``
     - mgmt
     - 2000 ps
     - 5000 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - core
     - 370 ps
     - 5000 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - mgmt
     - 2000 ps
     - 5000 ps

The minimum delay is 0 on every port. In shift every port has half of the
10 ns period. The specification gives the scan ports no func budget, but
their chains' flops keep running on the functional clocks in func, so we give
them the budget of their domain's stream port (the report stream for chains 0
to 7 and the register port for chain 8) rather than cut them.

Port budgets of the slice
-------------------------

Every slice port faces a spine register at the slice's column: ``op_*`` and
``rst_n`` come from one, and ``rsp_*`` and ``init_done`` go to one. Until the
top is placed we take the spine register to sit within about 40 um of the
slice's pin edge. The LVT cells give these delays at the slow and fast
corners, for slews of about 20 ps:

.. list-table::
   :header-rows: 1

   * - element
     - SS
     - FF
   * - ``DFFHQNx2`` clock to QN
     - 56 ps
     - 29 ps
   * - ``BUFx4`` driving 40 um of wire (8 fF)
     - 46 ps
     - 23 ps
   * - ``OR3x2`` (response merge at the column)
     - 40 ps
     - 20 ps
   * - flop setup at SS, hold at FF
     - 8 ps
     - 2 ps

An operation leaves the spine register, is driven across the 40 um and
reaches the slice pin after about 56 + 46 + 5 = 107 ps. A response leaves the
slice pin, crosses the wire, is merged with its neighbor and the east column
and must meet the column register's setup, about 5 + 40 + 8 = 53 ps. Both
must also absorb the skew between the spine register and the slice's port
registers, which the specification's limit of 120 ps on skew across the
block bounds. We allow half of it,
60 ps, because the spine leaves are delayed to match the slice's own
insertion delay. The outside therefore needs about 170 ps for an operation
and 115 ps for a response.

The inside is short too. ``op_*`` land on the S0 registers at the pins and
the responses leave from the S4 registers, so each side holds one buffer and
one flop, about 80 to 100 ps. We split the period at the pin edge, 370 ps
outside and 370 ps inside, so that the slice's budgets and the top's wires
add up to exactly one period. That leaves about 200 ps for detours and
repeaters at the top and about 250 ps inside the slice.

.. list-table::
   :header-rows: 1

   * - ports
     - maximum, func
     - maximum, shift
     - minimum, both modes
   * - ``rst_n``, ``op_*``, ``scan_in``
     - 370 ps
     - 5000 ps
     - 0
   * - ``rsp_*``, ``init_done``
     - 370 ps
     - 5000 ps
     - -60 ps
   * - ``scan_out``
     - 370 ps
     - 5000 ps
     - -10 ps

The minimum delays are the hold side of the budgets, measured on the flat
layout as the specification derives them (section Slice port budgets). The
column registers that take the responses are clocked later than the slice's
mean arrival, on a branch of the top's tree that parts from the slice's high
up, so every response must stay 60 ps past the slice's reference (the worst
need seen, 50.4 ps, less 5 ps for the spread between layouts, rounded). The slice
pays for that with its own output paths and hold buffers. An input changes no
earlier than the spine register's clock-to-output, which covers the skew of
its branch at both corners, so the inputs keep a minimum of 0, which is also
the most the specification allows. The top closes the rest, its wires against
its own registers' hold time, through the hold checks of the slice's view.

Each group gets one figure for both corners and both modes, because the
layout flow repairs both corners in one session and the tree is the same in
shift. ``scan_en`` keeps a minimum of 0 where the flow leaves it free, since
sign-off holds it by case analysis. The clock table of ``make measure-top``
derives the figures again from every layout and fails when the file asks for
less than the layout needs.

Exceptions
----------

Each exception below also carries its reason in the constraint file.

.. list-table::
   :header-rows: 1

   * - exception
     - level
     - reason
   * - ``set_case_analysis`` on ``scan_en``, 0 in func and 1 in shift
     - both
     - Each mode times its own paths, and the other mode's paths are timed
       in that mode.
   * - ``set_max_delay -ignore_clock_latency 740`` from ``core_rst_n`` and
       ``mgmt_rst_n``, with ``set_false_path -hold``
     - top
     - Each reset input reaches only the asynchronous clears of its domain's
       reset synchronizer (``u_core_reset.u_sync``, ``u_mgmt_reset_sync``),
       whose output falls with it and puts every register of the top into
       reset on the next edge (the slices one edge later, from their
       pipelines' last stages). The bound applies to the clears' recovery
       and, through the clear-to-output arcs, to every register that the
       fall reaches, so that edge is the first or second one after the fall.
       The rise reaches only the clears, and the synchronizer releases its
       output on a clock edge, so no hold or removal check is needed.
   * - ``set_multicycle_path 4`` (setup) and ``3`` (hold) from
       ``u_core_reset.u_sync.sync_q``, kept at one cycle to the stretch
       counter
     - top
     - The synchronizer's output runs from the west region to every reset
       pipeline and its output gate. It changes on a clock edge only when it
       rises, and then every pipeline is empty and the stretched reset is low
       for 16 cycles, so a rise that arrives up to three cycles late changes
       no register. An SBY k-induction proves this on the RTL (``make
       reset-release-proof``) and finds a counterexample with a stretch of 2
       cycles. The stretch counter starts on the rise and keeps one cycle.
   * - ``set_max_delay -ignore_clock_latency 740`` between ``core_clk`` and
       ``mgmt_clk``, both ways, with ``set_false_path -hold``
     - top
     - The clocks are asynchronous and meet only at the mailbox and at the
       ``core_ready`` and ``core_busy`` synchronizers. The request and
       acknowledge go through two-flop synchronizers, and the command and
       response words are held stable while the request is up, so they only
       need to settle within the synchronizer's two cycles. One core period
       bounds every such path.

   * - ``set_false_path`` from ``scan_in[*]`` and to ``scan_out[*]`` in func
       mode
     - top
     - With ``scan_en`` at 0 no register takes its scan input and
       ``scan_out`` carries no function. The chains cross up to 600 um of the
       strip and are timed at the shift period. The equivalence proof of the
       routed netlist with ``scan_en`` held at 0 shows that ``scan_in``
       reaches no register.

There are no clock groups. A path between the clocks that does not belong to
the mailbox or the status synchronizers is still bounded, and the sign-off
crossing check finds it.

Use in the layout flow
----------------------

The files hold sign-off constraints only. Wire models and other flow settings
stay in the flow scripts. Four Tcl variables change what a file does, and
sign-off sets none of them:

* ``::clock_tree_built`` set to 1 makes every clock propagated, and the port
  budgets then count from a register clock pin. The flow sources the file
  again after clock tree synthesis with this variable set.
* ``port_drivers`` set to 0 leaves out the input drivers. Timing views of the
  slice are written that way, because the driver's delay would otherwise be
  counted into every arc of the view.
* ``scan_en_free`` set to 1 leaves ``scan_en`` free and gives it an input
  budget, so that one flow run buffers it and repairs the functional and the
  shift paths. At the top the scan ports and ``scan_en`` then keep their hold
  checks in func mode but lose their setup checks, which belong to the shift
  period, in place of the full false paths above.
* ``flow_port_margin`` (60 ps in the flow) asks that much more of the core
  ports' setup at the top, and a quarter of it less 7 ps more of their hold
  (8 ps), since the routed repair itself aims at 12 ps of hold where 1.x
  aimed at 5. The flow times both corners in one session, and the helper
  that places port budgets at the mean clock arrival then picks a reference
  register that suits both. Sign-off times one corner at a time and picked
  one whose late arrival lay 56 ps later at the slow corner. The flow's
  finish stage records its figures without the margin, and reads the
  constraints after the extraction, so that the reference register is chosen
  on extracted wires.

Synthesis reads the func mode with two additions of its own: a late derate
of 10%, to leave layout some room, and a clock latency of 0, so that the port
budgets count from the port registers as they do at sign-off.
