Protocol models
===============

Two Murphi models check the snapshot protocol before its RTL is written. The
first, ``protocol/snapshot.m``, follows one command at a time from the register
port through the mailbox, the snapshot controller and the slice to the report
stream, with both resets. The second, ``protocol/slice_pipeline.m``, runs the
slice pipeline cycle by cycle with both copies of every table and the
forwarding that the plan gives it. Both run with rumur (``make model``), and
both are sized to the smallest case in which the requests that matter meet.

Command model
-------------

The model has the register block on ``mgmt_clk``, and the mailbox, controller,
slice and formatter on ``core_clk``. Each ``mgmt_clk`` edge is one atomic step
that shifts the three synchronizers (acknowledge, ``core_ready`` and
``core_busy``) and then runs the access logic on their outputs. On the core
side, one step shifts the request synchronizer and acts on its output, and the
controller, the slice and the formatter move in steps of their own. The two
clocks are free against each other, so every ordering of edges is tried.

A host writes ``CMD`` (snapshot, descriptor write or descriptor read) five
times per run. Either reset can be asserted at any step, twice each per run.
The slice holds one session with one descriptor valid bit, answers in
operation order, and drops operations until its sweep ends. A record has a
header and three entries, and the formatter buffer has two slots, so one
stalled record fills it. The receiver takes a beat whenever it likes, which
covers ``rpt_tready`` held low for any time.

Every message is checked against the state that receives it. A request that
reaches a busy mailbox, a slice response that its controller state does not
expect, or a beat written into a full buffer is an error. The checks are:

.. list-table:: Checks of the command model
   :header-rows: 1

   * - check
     - how
   * - no command lost
     - a command whose access ended ``OK`` or ``REFUSED`` was carried out in
       the core, and every command taken by the core finishes unless a core
       reset hits it
   * - no command run twice
     - each command is taken at most once, never after its access has ended,
       and in the order written
   * - right acknowledge
     - the response captured by the mgmt side belongs to the command of the
       access in progress and is not a cleared register
   * - ``RESET`` only for a reset
     - an access ends with ``RESET`` only if a core reset happened while it
       was open or shortly before it started
   * - records
     - entry beats arrive in order under their own header, ``rpt_tlast`` ends
       each record, and a record is cut only by a core reset and only where
       the next beat has ``rpt_tuser`` high
   * - deadlock
     - from every state the run can still end with every command finished
       (rumur ``liveness``), and no state is without a step

Pipeline model
--------------

One rule firing is one ``core_clk`` edge, at which one operation enters S0. The
stages do what the plan gives them. S1 reads the epoch bit, toggles it for a
flip, selects the copy and reads the SRAM. S2 compares against the three
operations ahead and registers the result. S3 selects the newest matching
result or the SRAM data and adds, clears or merges. S4 writes. The last two
write-backs are kept as history registers (H1 and H2), because a read in S1
misses the writes of the three operations ahead. A read of a row that S4
writes on the same edge returns an undefined value, so the model fails if
that value is ever used.

The slice is cut down to two sessions, one flow each and one shared rating
group, with 2-bit packet counters that wrap. Every counter lives in the macro
and row that the real table uses: the two flows sit in different flow macros
(index bit 7), and the rating-group and session halves in their direction's
macro. Forwarding is matched on table, copy, macro and row.

Events charge all three levels. A snapshot is a flip followed by the entries
of the session, its flow and the rating group, each either read and reset or
read only. The entries may start in the slot right after the flip, and the
arbiter makes a pending entry wait at most two slots, as its round robin does.

A reference applies every operation whole, in grant order, with the epoch bit
that the operation sees in S1. The checks are:

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - check
     - how
   * - ownership and order
     - each entry response equals the reference's, which charges every event
       to the copy that its session's epoch bit names in S1 and applies the
       operations in grant order
   * - data
     - with the pipeline empty, both copies of every table equal the
       reference, and for every session the read-and-reset reports plus both
       copies equal the events issued, at the session and flow levels and in
       total for the shared rating group
   * - same-edge reads
     - SRAM data is never used from a row written on the same edge
   * - deadlock
     - no state is without a step

Sizes and run times
-------------------

The figures below come from ``make model`` on the project machine with four
threads. Building each verifier takes about as long again as running it.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``snapshot``
     - 5 commands, 2 resets of each domain, 3 entries, 2 buffer slots
     - 7,753,353
     - 33 s
     - no error, every cover hit
   * - ``slice_pipeline``
     - 4 events, 1 snapshot
     - 1,994,725
     - 18 s
     - no error, every cover hit
   * - ``slice_two_walks``
     - 3 events, 2 snapshots
     - 4,401,272
     - 42 s
     - no error, every cover hit

The cover statements show that the cases we built the models for are reached:
two records in the formatter buffer, a record cut by a core reset, a command
left running by a mgmt reset, an event right behind a flip of its session, an
entry read right behind its flip, a merge next to an event on the same
counter, a counter that wraps, and a value forwarded from the third operation
ahead.

Four events and two snapshots in one run take 213 s and 2.8 GB, too close to
the five-minute limit on a shared machine, so that size is split into the two
pipeline runs above.

What the models leave out
-------------------------

The command model carries no counts, only which command a record or a
response belongs to. It has one slice and one session, a descriptor that is
only valid or not, and no ``DROP_COUNT``, refused opcode or local register
access. The drain wait is folded into the flip response.

The pipeline model counts packets only, because the byte fields take the same
path with a different addend. It has no descriptor operations, no resets and
no spine, and its runs are bounded in events and snapshots.

Neither model has a clock ratio. The timing that the protocol relies on is put
in as three assumptions, each far inside what the interface gives:

* the command fields travel with the request through the core's request
  synchronizer, because the request stays high for at least one
  ``mgmt_clk`` cycle (4 ns) and the synchronizer takes 2 ``core_clk``
  cycles (1.5 ns);
* a mgmt reset ends only after the core has seen the request low, because the
  reset lasts at least 4 ``mgmt_clk`` cycles (16 ns);
* the core leaves reset and sweep only after the mgmt side has seen
  ``core_ready`` low and dropped its request, because reset and sweep take at
  least 144 ``core_clk`` cycles (107 ns) against 3 ``mgmt_clk`` cycles (12 ns).

Rumur's liveness proof did not finish within five minutes on two million
pipeline states, so the pipeline model checks deadlock only as a state without
a step. Because the pipeline never stalls, the only wait in it is the walk's,
which the arbiter bound covers.

What the models found
---------------------

With every safeguard of the design in place, neither model finds an error. To
show that each check can fail, ``make model-mutants`` builds one variant per
safeguard with that safeguard removed and expects rumur to reject it. All
thirteen are rejected. Each counterexample is a directed test in the
protocol test cases.

.. list-table:: Safeguards removed one at a time
   :header-rows: 1

   * - variant
     - what fails
     - shortest case
   * - mgmt ignores ``core_busy``
     - a request reaches a busy mailbox, and its acknowledge would carry the
       old command's response
     - mgmt reset during a snapshot, new ``CMD`` right after it
   * - mgmt ignores ``core_ready`` falling
     - a command runs twice
     - core reset after the core took a command, request still high after
       the sweep
   * - ``CMD`` does not wait for the synchronizers to fill
     - ``RESET`` status without a core reset
     - mgmt reset alone, ``CMD`` in the first cycle after it
   * - response register cleared by core reset
     - the acknowledge is taken with a cleared response
     - core reset while the acknowledge crosses
   * - header takes no credit
     - header written into a full formatter buffer
     - two snapshots with ``rpt_tready`` low
   * - receiver ignores ``rpt_tuser``
     - two records merged without the cut being seen
     - core reset after a header and one entry, then a new snapshot
   * - controller starts before the sweep ends
     - deadlock, the descriptor read was dropped by the slice
     - ``CMD`` pending when the core leaves reset
   * - forwarding from two results only
     - SRAM data used from a same-edge write
     - events to one counter three slots apart
   * - forwarding ignores the macro
     - wrong entry response
     - events of one direction, then the other half's entry read
   * - forwarding ignores the row
     - wrong entry response
     - events of one session, then another session's entry read
   * - forwarding ignores the copy
     - wrong entry response
     - event right behind the flip, then the frozen entry's read
   * - oldest match wins
     - wrong entry response
     - two events to the rating group back to back, then its entry read
   * - epoch read in S0
     - the event right behind a flip is reported in the snapshot
     - flip, event of the same session in the next slot

One finding is a gap in the interface rather than a fault. A command can be
carried out in full in the core and still end with ``RESET``, when the core
reset clears its acknowledge before the acknowledge has crossed to the mgmt
side (the model reaches this case). The interface says that such a command
"may have been carried out in part". It can also have been carried out in
full, so a host that retries a ``SNAP_RESET`` after ``RESET`` must expect that
its counts may already have been reported in a record that the reset then cut
or dropped. The counts themselves are lost either way, because the core reset
clears every counter.

Decisions for the specification
-------------------------------

The models needed these choices. The RTL should make the same ones.

* ``core_busy`` is high from the cycle in which the core takes a request
  until the cycle in which it drops the acknowledge. The mgmt side raises a
  request only with ``core_ready`` high, ``core_busy`` low and the
  acknowledge low, all seen through its synchronizers.
* The mgmt synchronizers reset to not ready, busy and no acknowledge. After a
  mgmt reset, ``CMD`` waits until the synchronizers have filled before it
  reads ``core_ready``.
* The core's response register (result data and status) is not cleared by a
  core reset. It changes only when a command finishes, so an acknowledge that
  is still crossing when the core is reset carries the right response. This
  is the contract's "the response of a command that finished just before the
  reset is kept".
* When the mgmt side sees the acknowledge and ``core_ready`` low in the same
  cycle, the acknowledge wins and the access ends with ``OK``.
* A pending ``CMD`` access ends with ``RESET`` and drops its request when
  ``core_ready`` falls, so that the core never sees the old request after its
  sweep.
* The controller takes a command only after every slice has raised
  ``init_done``, and ``core_ready`` rises with it.
* Forwarding keeps the last three write-backs (the S4 register and two
  history registers) and takes the newest match on table, copy, macro and
  row. The SRAM's behaviour on a same-edge read and write of one row is never
  used.
* The copy is selected from the epoch bit in S1, after a flip one slot ahead
  has toggled it.
* The drain wait is not needed to keep the counts right inside the slice. The
  pipeline model starts the walk in the slot after the flip and finds no
  error, because every event granted before the flip is either written or
  forwarded. We keep the 11-cycle wait that the interface states. It costs
  little, and it still holds if the controller's operations ever reach the
  slice by a different path from the events.
