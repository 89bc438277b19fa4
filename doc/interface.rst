housefly-urr interface
======================

This document gives everything that is visible at the ports of ``urr_top`` and
of the hardened slice ``urr_slice``: the ports, the event and record formats,
the register map, the command set and the behaviour of both resets. The
testbench and the reference model are written from it. Wherever two requests
can meet on one address or resource, the outcome is stated here, or the order
is stated to be free.

Numbers below assume ``NUM_SLICES = 8``. The parameter may lie between 4 and 8;
the block then holds ``NUM_SLICES * 128`` sessions.

Release 3.0 adds ``urr_top4``, the block at ``NUM_SLICES = 4``, as a top of its
own with exactly ``urr_top``'s ports. The table below lists what differs at
its ports and registers. Everything else in this document holds for it as
written.

.. list-table:: urr_top4 against urr_top
   :header-rows: 1

   * - item
     - ``urr_top``
     - ``urr_top4``
   * - sessions held
     - 0 to 1023
     - 0 to 511
   * - owning slice, local session
     - index modulo 8, index divided by 8
     - index modulo 4, index divided by 4
   * - event for session 512 to 1023
     - (every index is in range)
     - accepted, charges nothing, counted in ``DROP_COUNT``
   * - command for session 512 to 1023
     - (every index is in range)
     - ends with ``REFUSED``, touches no table
   * - ``ID``
     - 0x5552_0108
     - 0x5552_0104
   * - scan chains 4 to 7
     - through slices 4 to 7
     - through top flops only

Clocks and ports
----------------

``core_clk`` runs at 1.35 GHz (0.740 ns) and ``mgmt_clk`` at 250 MHz (4.0 ns).
The two are asynchronous. The register port also works with any slower
``mgmt_clk`` down to 10 MHz, in any phase to ``core_clk``. Every port below is sampled or driven on the rising
edge of its clock.

.. list-table:: urr_top ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``ul_evt_valid``, ``ul_evt_ready``, ``ul_evt_data``
     - in, out, in
     - 1, 1, 48
     - core
     - uplink usage events
   * - ``dl_evt_valid``, ``dl_evt_ready``, ``dl_evt_data``
     - in, out, in
     - 1, 1, 48
     - core
     - downlink usage events
   * - ``rpt_tvalid``, ``rpt_tready``, ``rpt_tdata``, ``rpt_tlast``, ``rpt_tuser``
     - out, in, out, out, out
     - 1, 1, 128, 1, 1
     - core
     - snapshot records, AXI4-Stream
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - mgmt
     - register access request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - mgmt
     - register access completion
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - core clock and its active-low reset
   * - ``mgmt_clk``, ``mgmt_rst_n``
     - in
     - 1, 1
     -
     - management clock and its active-low reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - both
     - scan enable and chains; chain 8 is the mgmt domain

``rpt_tuser`` is high on the header beat of a record and low on every other
beat. It was added to the plan's port list so that a receiver can find the
start of a record after a record was cut short (see Resets).

In the RTL the scan outputs are driven low and the scan inputs only reach the
slices' scan pins. The chains are stitched into the netlist during layout.

Usage events
------------

An event is transferred in a cycle in which both ``*_evt_valid`` and
``*_evt_ready`` are high. ``*_evt_ready`` comes from a register, so it never
depends on ``*_evt_valid`` in the same cycle. A source may raise valid at any
time and must hold the data stable while valid is high and ready is low.

.. list-table:: Event fields
   :header-rows: 1

   * - bits
     - field
   * - 47:38
     - session index (0 to ``NUM_SLICES * 128 - 1``)
   * - 37:30
     - flow index within the slice (0 to 255)
   * - 29:23
     - rating-group index within the slice (0 to 127)
   * - 22
     - direction (0 uplink, 1 downlink)
   * - 21:0
     - byte length

The owning slice is the session index modulo ``NUM_SLICES``, and the local
session within it is the index divided by ``NUM_SLICES``. An event whose
session index is ``NUM_SLICES * 128`` or more is accepted, charges nothing and
increments the drop counter. With eight slices every 10-bit index is in range.

Every accepted event adds its byte length and one packet:

* to its flow entry (bytes 63:24, packets 23:0);
* to the uplink or downlink half of its rating-group entry;
* to the same half of its session entry.

The direction bit selects the half, whichever stream carries the event.

All three go to the copy that the event's own session's epoch bit names at the
moment the event is granted at its slice (see Snapshots). Byte fields are 40
bits and packet fields 24 bits, and each wraps modulo its width without
saturating or carrying into its neighbour.

Events do not read descriptors. The flow and rating-group indexes are taken as
they stand, whether or not they lie inside the session's ranges.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each slice grants one operation per cycle. Each stream has one 4-deep FIFO per
slice, and the arbiter of a slice serves the uplink FIFO, the downlink FIFO and
the snapshot controller round robin. With session indexes drawn uniformly and
both streams valid in every cycle, the block accepts at least 1.98 events per
cycle. Both streams may send to one slice, in which case they share its one
grant per cycle and back-pressure follows.

A stream stalls (ready low) when the FIFO that its next event needs is full.
Events of one stream are therefore never reordered, and an event can wait in its
FIFO behind others.

Without contention, an event accepted in cycle 0 is written into all three
tables at the end of cycle 8. The bound is 11 cycles for every slice, which the
snapshot drain relies on.

Counter tables
--------------

Each slice holds 128 local sessions. Every table below is kept in two copies,
A and B, and every local session has an epoch bit that names its live copy.
After a core reset every entry of both copies is zero and every session's live
copy is A.

.. list-table:: Tables of one slice
   :header-rows: 1

   * - table
     - entries
     - entry layout
   * - flow
     - 256
     - bytes 63:24, packets 23:0
   * - rating group
     - 128
     - uplink bytes 127:88, uplink packets 87:64, downlink bytes 63:24, downlink packets 23:0
   * - session
     - 128
     - as rating group

Descriptors
-----------

Each local session has one 28-bit descriptor, which gives its flow and
rating-group ranges for snapshots. All descriptors are zero (not valid) after a
core reset.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - bits
     - field
   * - 27
     - valid
   * - 26:19
     - flow base (0 to 255)
   * - 18:13
     - flow count less one (1 to 64 flows)
   * - 12:6
     - rating-group base (0 to 127)
   * - 5:0
     - rating-group count less one (1 to 64 rating groups)

A descriptor write with the valid bit set is refused when flow base plus flow
count less one exceeds 255, or rating-group base plus count less one exceeds
127. A refused write changes nothing. A write with the valid bit clear is always
accepted and makes the session's snapshots fail until a valid descriptor is
written.

The host must keep the ranges of different sessions of one slice apart. If two
ranges overlap, the shared entry is one counter: each event charges it in the
copy that the event's own session names, and a snapshot of either session
reports and clears whatever the frozen copy of that entry holds at that moment.

Before a descriptor write takes an entry away from a session, the host must
stop that session's events, wait for them to drain (one snapshot command is
enough, since commands run after every event granted before them) and complete
a read-and-reset snapshot of the session under its old descriptor. Both copies
of its entries are then zero and the entry can be given to another session. A
read-only snapshot is not enough, because it leaves the counts in the live copy.
A descriptor write changes no counter. A host that breaks the rule leaves the
old owner's counts in the entry, and the new owner's records report them once
its epoch names the copy that holds them.

Snapshots
---------

A snapshot command names a session and one of two kinds:

* read and reset: the frozen copy is reported and then zero;
* read only: the frozen copy is reported, added into the live copy and then
  zero, so the live counters keep the whole usage since the last read and
  reset.

The controller reads the session's descriptor, issues a flip to the owning
slice, waits at least 11 cycles after the flip is granted, and then issues one
entry operation for the session entry, one for each flow of the range in
ascending order and one for each rating group of the range in ascending order.

The flip toggles the session's epoch bit. A snapshot covers exactly the events
of its session that the slice's arbiter granted before the flip. An event still
waiting in a FIFO when the flip is granted charges the new live copy and is
reported by the next snapshot. Seen from the ports, the events of one stream
that a snapshot covers are therefore a prefix of that stream's events of the
session. Every event accepted 32 ``core_clk`` cycles or more before the
``CMD`` access started is covered, and no event accepted after the access
ended is covered.

Each entry operation costs one grant slot at the slice. Events to the session
during the walk charge the live copy and are never lost. A read-only merge adds
the frozen value into the live entry in the same operation, so an event to the
same entry in the neighbouring slot is counted exactly once either way.

Records
~~~~~~~

Each completed snapshot sends one record on the report stream: a header beat
and one beat per entry, ``1 + flows + rating groups`` entries in all. Beats
transfer when ``rpt_tvalid`` and ``rpt_tready`` are both high. ``rpt_tlast`` is
high on the last beat and ``rpt_tuser`` on the header.

.. list-table:: Record beats
   :header-rows: 1

   * - beat
     - ``rpt_tdata``
   * - header
     - 7:0 entry count, 17:8 session index, 18 kind (0 read and reset, 1 read
       only), 59:32 the descriptor used, 127:112 record sequence number
       (release 1.1; zero in release 1.0), all other bits zero
   * - session entry
     - the session entry (128 bits)
   * - flow entries
     - 63:0 the flow entry, 127:64 zero
   * - rating-group entries
     - the rating-group entry (128 bits)

The controller issues the header and each entry only while the formatter has a
free buffer slot, so ``rpt_tready`` may stay low for any time without loss.
Events keep flowing while a record is stalled. The next command starts only
when the record has been handed to the formatter, so a new command waits while
the stream is stalled and the buffer is full.

Record sequence number
~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, bits 127:112 of the header beat carry a record sequence
number. It is the number of records that the block has started since the core
reset ended, modulo 65,536. The first record after a core reset carries 0, and
the record after the one numbered 65,535 carries 0 again. A receiver that keeps
its own count can find a record that was lost or cut short by a gap in the
numbers. In release 1.0 these bits are zero in every header.

The number is fixed when the controller issues the header into the formatter,
not when the header leaves on the stream. Every other header field, the entry
beats, ``rpt_tlast``, ``rpt_tuser`` and the register map are the same as in
release 1.0.

.. list-table:: Sequence number where it meets other events
   :header-rows: 1

   * - event
     - outcome
   * - ``rpt_tready`` held low
     - The stalled record keeps the number that it was given when its header
       was issued, and the records behind it follow in order.
   * - refused snapshot
     - No record is sent and no number is taken. The next record carries the
       next number in turn.
   * - core reset in mid-record
     - The cut record has used its number. The count starts again at 0, so the
       first record after the reset carries 0.
   * - mgmt reset in mid-command
     - The core is not reset, so the command's record is sent and numbered as
       usual and the count goes on.

A receiver that sees 0 after any number other than 65,535 knows that the core
was reset. Because a reset can also come right after record 65,535, the
receiver should read ``STATUS`` bit 8 to be sure.

Register port
-------------

An access starts in a ``mgmt_clk`` cycle in which ``reg_req`` is high, and the
fields ``reg_write``, ``reg_addr`` and ``reg_wdata`` are taken in that cycle.
``reg_req`` is a one-cycle pulse. The access ends with ``reg_ack`` high for
exactly one cycle, with ``reg_rdata`` valid in that cycle (zero for a write).
The host raises ``reg_req`` again only after it has seen ``reg_ack``; a request
while an access is in progress is ignored. Addresses are byte addresses, and
bits 1:0 are ignored.

Accesses to local registers end in the cycle after the request. A write to
``CMD`` is an access to core state: it ends when the command has finished in
the core domain. When the core is not ready, it ends with status ``RESET`` two
``mgmt_clk`` cycles after the request, or in the cycle after the refill of the
status synchronizers where Resets asks for one.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x5552_0100 plus ``NUM_SLICES``
   * - 0x004
     - ``STATUS``
     - read, write 1 to clear bit 8
     - 0 core ready, 1 core busy, 8 core reset seen (sticky)
   * - 0x008
     - ``ARG``
     - read and write
     - 27:0 descriptor for ``DESC_WRITE``; reset value 0
   * - 0x00C
     - ``CMD``
     - write starts a command; read gives the last command written
     - 2:0 opcode, 25:16 session index
   * - 0x010
     - ``RESULT``
     - read
     - 27:0 result data, 29:28 status of the last command
   * - other
     -
     - reads zero, writes are ignored
     -

Bits that the table does not list read as zero, and writes to them are
ignored.

``STATUS`` bits 0 and 1 are the synchronized ``core_ready`` and ``core_busy``
levels of the core's mailbox. ``core_ready`` is low while the core is in reset
or initialization, and after a core reset also while a request that was
pending across the reset is still up. Bit 8 is set whenever the mgmt side sees
``core_ready`` fall, and is cleared by writing 1 to it or by a mgmt reset. A
fall seen in the cycle of a write of 1 leaves bit 8 set. After a mgmt reset,
bit 8 is set only by a fall that follows a ready level seen since that reset,
so it reads 0 after both resets at power-up.

.. list-table:: Commands
   :header-rows: 1

   * - opcode
     - command
     - result data
   * - 1
     - ``SNAP_RESET``, read-and-reset snapshot
     - entry count of the record
   * - 2
     - ``SNAP_READ``, read-only snapshot
     - entry count of the record
   * - 3
     - ``DESC_WRITE``, write ``ARG`` as the descriptor
     - zero
   * - 4
     - ``DESC_READ``
     - the descriptor
   * - 5
     - ``DROP_COUNT``
     - events dropped for an out-of-range session since the core reset,
       saturating at 2^28 - 1

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - the command completed
   * - 1
     - ``REFUSED``
     - bad opcode, session out of range, descriptor range past the end of its
       table, or a snapshot of a session without a valid descriptor; nothing
       changed
   * - 2
     - ``RESET``
     - the core was in reset or initialization when the command was issued,
       or a core reset met it; the command does not run after the reset, and
       what it did before the reset is cleared with the rest of the core
       (see Resets for the one case of a command that had finished)

With ``REFUSED`` or ``RESET`` the result data is zero. ``DROP_COUNT`` counts
every out-of-range event accepted 32 ``core_clk`` cycles or more before the
``CMD`` access started, and none accepted after the access ended.

Commands run one at a time, in the order written. A descriptor write cannot
meet a snapshot of the same session, because the second command starts only
after the first has finished.

Resets
------

Each domain has its own active-low reset input. ``core_rst_n`` must stay low
for at least 4 ``core_clk`` cycles and ``mgmt_rst_n`` for at least 4
``mgmt_clk`` cycles, with the clock running. A reset takes hold at once. The
ports and registers of its domain are in reset from the first edge of its
clock that samples the input low, which is the first or second edge after the
fall (the slices' own state a cycle later). The release is
synchronized in the domain. The core reset is then stretched to at least 16
cycles and reaches the spine and every slice through pipelines of one depth,
so the whole core domain leaves reset in the same cycle.

Core reset
~~~~~~~~~~

``ul_evt_ready``, ``dl_evt_ready`` and ``rpt_tvalid`` are low from the first
``core_clk`` edge that samples ``core_rst_n`` low until the sweep after the
reset has ended. That edge still completes a handshake whose valid and ready
were both high in the cycle before it, and no event or report beat transfers
on any later edge. After the reset ends, every slice clears both copies of its
tables, its descriptors and its epoch bits in a sweep of 128 cycles. The event
ports become ready, and the controller takes commands, only after every slice
has finished that sweep. This happens within 200 ``core_clk`` cycles of
``core_rst_n`` rising.

A core reset drops every event in flight and every counter. A record still in
the formatter's buffer or being sent when the core reset comes is cut or lost,
whether its access ended with ``OK`` or ``RESET``. A cut record ends without
``rpt_tlast``, and the receiver finds the cut because the next beat has
``rpt_tuser`` high, or because fewer beats came than the header announced.
The register port keeps running: a ``CMD`` access that is waiting for the core
when the reset is seen ends with status ``RESET``, ``STATUS`` bit 8 is set,
and ``ARG`` keeps its value.

The command of an access that ends with ``RESET`` never runs once the core
is ready again. If the reset cut it, what it had done is cleared with the
rest of the core state. A command that completes ends its access with ``OK``
and its data, unless a mgmt reset cuts the access. There is one exception: a
command that finished in the core less than one ``mgmt_clk`` period before
the reset reached the mailbox can end with ``RESET``, because the core reset
clears the acknowledge before the mgmt side has sampled it. Its descriptor
changes are then cleared by the reset. The core keeps its response registers
through the reset, so such an access ends either with ``OK`` and the right
data or with ``RESET``, never with ``OK`` and wrong data.

This holds at every ``mgmt_clk`` from 10 MHz to 250 MHz. The core takes a
request only after it has seen the request low while it was ready, so a
request that is still up from before the reset, or one that the mgmt side
raised on a stale ready level while the core was in reset or initialization,
is never taken. Until that request drops, the core holds ``core_ready`` low.
The mgmt side sees ``core_ready`` two or three ``mgmt_clk`` cycles late, so
at a slow ``mgmt_clk`` a reset can begin and end before the mgmt side sees
the fall, and a request raised on the stale level after the core is ready
again is taken. A fall of
``core_ready`` seen while the request is up is therefore checked: the
request stays up for three more ``mgmt_clk`` cycles while the synchronizers
refill. If ``core_ready`` comes back in that time, the core has taken the
command after its reset, and the access waits for its acknowledge. Otherwise
the access ends with ``RESET`` and the request drops, and the core never
takes it.

Without a pending access, ``core_ready`` is low for at least 156
``core_clk`` cycles (about 115 ns) after a reset begins, longer than one
period of the slowest ``mgmt_clk``, so bit 8 is set after every core reset
that begins while the mgmt side sees the core ready. After an access has
ended with ``RESET``, the next ``CMD`` access waits until the mgmt side's
synchronizers have refilled, three ``mgmt_clk`` cycles, and then starts
normally or ends with ``RESET`` if the core is still not ready.

Management reset
~~~~~~~~~~~~~~~~

The register block and the mailbox's mgmt side are in reset from the first
``mgmt_clk`` edge that samples ``mgmt_rst_n`` low. An acknowledge already high
in the cycle before that edge still completes its access, and ``reg_ack`` is
low after it. Requests sampled from that edge until the release are ignored,
``CMD`` writes included. A mgmt reset clears ``ARG``, ``RESULT``, ``CMD`` and
``STATUS`` bit 8, and leaves the core running: a command already handed to the
core completes there, and its record is sent. A ``CMD`` access that the mgmt
reset cuts gets no acknowledge. Its command runs in the core once if the core
saw the request before it dropped, and not at all otherwise; the host can tell
which from the records or from a ``DESC_READ``. After the reset ends, a
``CMD`` access waits until the status synchronizers have filled and the core
is no longer busy with the old command, and then starts normally. The release
is synchronized, so requests sampled on the first two ``mgmt_clk`` edges after
``mgmt_rst_n`` rises are ignored. The host may make its first request in the
third cycle after the rise, and local registers answer it in the next cycle.

Slice partition
---------------

``urr_slice`` is the hardened partition, placed eight times. Slice k is the
instance ``g_slice[k].u_slice`` of ``urr_top``, called ``u_slice_k`` for short
in the documents. Its ports are timed against ``core_clk`` alone.

.. list-table:: urr_slice ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from the reset pipeline
   * - ``op_valid``, ``op_kind``, ``op_data``
     - in
     - 1, 3, 45
     - one operation per cycle, registered at the pins (S0)
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_data``
     - out
     - 1, 2, 128
     - one response per operation that has one, from a register (S4); all zero
       when there is none
   * - ``init_done``
     - out
     - 1
     - low from reset until the sweep of 128 cycles has ended
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan; outputs are driven low in the RTL

.. list-table:: Operations
   :header-rows: 1

   * - ``op_kind``
     - operation
     - ``op_data``
     - response
   * - 0
     - event
     - 44:38 local session, 37:0 as event bits 37:0
     - none
   * - 1
     - flip
     - 44:38 local session
     - tag 3, data zero
   * - 2
     - entry, read and reset
     - 44:38 local session, 37:30 flow index, 29:23 rating-group index, 1:0
       table (0 session, 1 flow, 2 rating group)
     - tag 0, data the record beat of the frozen entry
   * - 3
     - entry, read only (merge)
     - as kind 2
     - tag 0, as kind 2
   * - 4
     - descriptor write
     - 44:38 local session, 27:0 descriptor
     - tag 2, data zero
   * - 5
     - descriptor read
     - 44:38 local session
     - tag 1, data 27:0 the descriptor

The frozen copy of an entry operation is the one that the session's epoch bit
does not name. The slice checks no descriptor range; the controller refuses a
bad descriptor before it is issued. Operations enter in S0 and respond from S4,
so a response leaves the slice 5 cycles after its operation entered the pins,
in the order of the operations. Operations 6 and 7 are ignored. Operations are
ignored while ``init_done`` is low.
