housefly-urr specification
==========================

Overview
--------

housefly-urr keeps the usage counters of 1,024 PDU sessions for one pair of
packet pipelines. The uplink and the downlink pipeline each offer at most one
usage event per cycle. An event adds its byte length and one packet to a flow
counter, a rating-group counter and a session counter. When the host asks for a
session's usage, the block freezes that session, reads its counters at all three
levels and sends them out as one record on a 128-bit AXI4-Stream, while events
keep arriving.

The counters are held in eight identical slices of 128 sessions each. A spine
along the middle of the block steers each event to the slice that owns its
session. The west end of the block holds the register port, the snapshot
controller and the formatter that writes the records. We build it on ASAP7 with
the core clock at 1.35 GHz. Ports, formats, registers and commands are given in
the housefly-urr interface and are not repeated here.

.. list-table:: Size of the design
   :header-rows: 1

   * - item
     - planned
     - synthesized (frozen RTL)
   * - slices
     - 8 (``NUM_SLICES``, which the RTL accepts from 4 to 8)
     - 8
   * - SRAMs per slice
     - 12 ``fakeregfile_128x64`` (two-port) and 2 ``fakeram7_64x28``
       (single-port), 112 in the block
     - 112, as placed
   * - cells
     - about 30,000 per slice and 25,000 on the spine, 265,000 in all
     - 12,629 per slice and 17,388 at the top, 118,420 in all
   * - outline
     - about 710 by 178 um
     - 703.62 by 178.00 um

The planned cell count was an area budget rather than a count of the
function. It took the area that a 160 by 75 um slice leaves for cells at 62%
utilization (3,894 um2) and divided it by an average ASAP7 cell of 0.13 um2.
The full function needs less. The counters and descriptors are held in the
SRAMs, so a slice's logic is its five-stage pipeline with three 64-bit adders
and their forwarding: 3,018 flops, 69 clock gates and about 9,540 gates, or
1,800 um2 of cells. The top outside the slices holds 8,332 flops, most of
them in the event FIFOs and the formatter's slots, and about 8,900 gates.
Nothing was left out to reach these figures and nothing was added to fill
the budget. The bench, the mutants and the equivalence proofs run on this
netlist at eight slices, the top of the RTL's range. The corrected planned
size is about 120,000 synthesized cells, and about 150,000 routed cells once
scan, clock trees and repair are in (15,500 per slice and 26,000 at the
top). The slice outline was redrawn from its real cell area (see Floorplan).

Levels and partitioning
-----------------------

The design has two levels. ``urr_slice`` is hardened once and placed eight
times, as ``u_slice_0`` to ``u_slice_7`` (instances ``g_slice[0].u_slice`` to
``g_slice[7].u_slice`` in the netlist). ``urr_top`` contains the spine, the
west region and the eight slice instances. The slices of the south row are
placed in R0 and those of the north row in MX, and both orientations use one
layout and one set of timing views.

The slice boundary lies at registers on both sides. Operations are registered
at the slice's input pins (S0), responses leave from a register (S4), and on the
top side a register at each column drives the operation pins and takes the
responses. Spine-to-slice paths are short, and hold rather than setup
limits them as clock skew grows. The clock plan below deals with that.

.. list-table:: Where the units sit
   :header-rows: 1

   * - unit
     - level
     - place
   * - ingress skid registers and steering
     - top
     - middle of the spine, under the event pins
   * - event FIFOs (two per slice) and the slice arbiters
     - top
     - spine, beside the steering
   * - column registers (operation out, response merge)
     - top
     - spine, at each column
   * - reset synchronizers, register block, mailbox, snapshot controller,
       formatter
     - top
     - west region
   * - epoch bits, counter tables, descriptors, pipeline S0 to S4
     - slice
     -

If the spine congests, the FIFOs and arbiters move out to the columns, so that
only the two event buses leave the middle of the strip.

At eight slices each level stays well below the size that the sign-off command
takes in one run on ASAP7 (about 110,000 synthesized cells). A smaller
``NUM_SLICES`` is only a fallback. At 4 the block holds 512 sessions, keeps its
throughput and shrinks to about 145,000 cells.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - runs
   * - ``core_clk``
     - 0.740 ns (1.35 GHz)
     - ingress, steering, slices, snapshot controller, formatter, report stream
   * - ``mgmt_clk``
     - 4.0 ns (250 MHz)
     - register block and the mgmt side of the mailbox

Setup is closed at SS, 0.63 V and 100 C with OCV, and hold at FF as well. Setup
uncertainty is 20 ps and hold uncertainty 8 ps.

The two clocks are asynchronous. They meet only at the command mailbox and at
two status levels (see Register port and mailbox). Paths into those
synchronizers, and the held command and response buses beside them, are bounded
at one core period (0.740 ns) instead of being cut. The held buses then settle
well before the synchronized request or acknowledge is seen on the far side.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
   * - ``func``
     - both at their normal periods
     - low
   * - ``shift``
     - both at 10 ns (100 MHz)
     - high

Data flow and steering
----------------------

Each event stream enters through a skid register whose ready comes from a flop.
In the next cycle the steering unit takes the owning slice (the session index
modulo ``NUM_SLICES``, its three low bits at eight slices) and writes the event
into that slice's FIFO for the stream. An empty FIFO is bypassed. Each slice has
two 4-deep FIFOs, one per stream, and an arbiter that grants one operation per
cycle. The arbiter serves the uplink FIFO, the downlink FIFO and the snapshot
controller round robin. The granted operation is registered, travels along the
spine to a register at the slice's column and enters the slice at S0.

A stream stalls when the FIFO that its next event needs is full. Events of one
stream stay in order.

The throughput argument is about averages and collisions. With sessions drawn
uniformly, each slice receives one eighth of each stream, which is a quarter of
an event per cycle, against a service rate of one grant per cycle. A FIFO only
fills when several events in a row pick the same slice. Because a full FIFO
stalls the whole stream, those collisions are what the FIFO depth must absorb. A
queue model of this arrangement gives 2.00 events per cycle at a depth of 4
(estimate). The workload run measures the figure, and it must be at least 1.98.
During a snapshot walk the controller takes one of the three round-robin turns
at its slice, which still leaves that slice two grants in three for events.

Slice pipeline
--------------

Each table is kept in two copies, A and B, and each local session has an epoch
bit that names its live copy. The epoch bits are 128 flops in the slice. The
tables are split over the macros as follows.

.. list-table:: Tables in the SRAMs of one slice
   :header-rows: 1

   * - table
     - entries
     - macros per copy
     - split
   * - flow
     - 256 of 64 bits
     - 2 ``fakeregfile_128x64``
     - by bit 7 of the flow index
   * - rating group
     - 128 of 128 bits
     - 2 ``fakeregfile_128x64``
     - uplink half and downlink half
   * - session
     - 128 of 128 bits
     - 2 ``fakeregfile_128x64``
     - uplink half and downlink half
   * - descriptors
     - 128 of 28 bits
     - 2 ``fakeram7_64x28``, one copy only
     - 64 sessions each

An event reads and writes one macro of each counter table, in the copy
that its session's epoch bit names.

The slice takes one operation per cycle and does not stall.

.. list-table:: Slice stages
   :header-rows: 1

   * - stage
     - work
   * - S0
     - operation register at the pins
   * - S1
     - epoch read (and toggle for a flip), copy select, SRAM read addresses
   * - S2
     - SRAM read (218 ps clock to output), data capture, forwarding compares
   * - S3
     - forward select, then the 40-bit and 24-bit adds, the clear or the merge
   * - S4
     - SRAM write, and the response register that drives the ``rsp_`` pins

The SRAMs are read on the clock edge that starts S2 and written on the edge that
ends S4. When operation X is read, the operation three ahead of it writes on
that same edge, and we never rely on a read and a write of one row on the same
edge. X misses the writes of the three operations ahead of it, and S3 selects
between the SRAM data and those three results. An operation four ahead has
written one edge earlier, and its result is already in the SRAM. The match is on
table, copy, macro and row, and the newest matching result wins.

The compares run in S2 and their results are registered. S3 then holds only the
select and the add, which lets two events to one counter in consecutive cycles
accumulate without a stall. The same forwarding serves all kinds of operation.
A read-only snapshot (a merge) reads both copies of its entry and writes both in
S4, the live one with the sum and the frozen one with zero. An event to the
same entry in the next slot picks the sum up through forwarding and is counted
once.

A flip toggles the epoch bit in S1, and the next operation reads the new value
there one cycle later.

During the initialization sweep the slice writes zero to one row of every macro
per cycle and clears the epoch bits. Operations are ignored until ``init_done``
rises at the end of the sweep.

Snapshots
---------

The snapshot controller runs one command at a time from the mailbox. For a
snapshot it reads the session's descriptor from the owning slice and refuses
the command if the descriptor is not valid. It then sends a flip, waits 11
cycles after the flip's grant, and sends one entry operation per slot: the
session entry, then each flow of the range in ascending order, then each rating
group of the range in ascending order.

Coverage is defined by grant order at the slice's arbiter. A snapshot reports
exactly the events of its session that were granted before the flip. An event
still waiting in a FIFO when the flip is granted charges the new live copy and
appears in the next snapshot. The resulting rules seen at the ports are given in
the housefly-urr interface, section Snapshots.

The drain wait makes the first entry read safe. After its grant an event moves
at a fixed pace, and without stages added it is written 7 cycles later (grant in
cycle 2, write at the end of cycle 8 of the latency table). If layout adds
stages, the 11-cycle bound from the port still holds it to 9 cycles after the
grant. An event granted before the flip has therefore been written into the
frozen copy before the 11-cycle wait ends. ``make latency`` checks the bound.

Responses leave each slice on its ``rsp_`` pins, are merged by OR at each
column, and travel west through one register per column to the formatter. A
slice drives zero on ``rsp_`` when it has no response. Events have no response
and a command talks to one slice only. At most one slice drives a response in
any cycle, and the OR cannot mix two.

The formatter has a buffer for record beats, and the controller holds one
credit per free buffer entry. The header and each entry operation take a credit
when sent, and a credit returns when a beat leaves on the report stream.
Because the header takes a credit too, ``rpt_tready`` can stay low for any time
and a second command cannot write its header into a full buffer. A stalled
stream stops the walk, not the events. The header beat carries the entry count
and has ``rpt_tuser`` high, and the last beat has ``rpt_tlast`` high.

Latency
-------

.. list-table:: Event path without contention
   :header-rows: 1

   * - cycle
     - the event is in
   * - 0
     - port handshake, ingress skid register
   * - 1
     - steering, FIFO write (bypassed when the FIFO is empty)
   * - 2
     - arbiter grant, operation register
   * - 3
     - spine register at the slice's column
   * - 4 to 8
     - slice S0 to S4, written into the SRAMs at the end of cycle 8

The uncontended path takes 9 cycles. The bound is 11 cycles for each slice,
including the one farthest from the ingress, and the drain wait relies on it.
``make latency`` sends a single event into an idle block and watches the SRAM
write pins of the farthest slice.

Register port and mailbox
-------------------------

The register block runs on ``mgmt_clk`` and answers its local registers in the
cycle after the request. A write to ``CMD`` goes through the mailbox to the
snapshot controller with a four-phase handshake.

#. If the mgmt side sees ``core_ready`` low, the access ends with status
   ``RESET``. Otherwise the mgmt side waits until ``core_busy`` and the
   acknowledge are low, and then raises the request with the opcode, session and
   ``ARG`` held beside it.
#. The core side synchronizes the request, runs the command, loads its response
   registers (status and result data) and raises the acknowledge. ``core_busy``
   is high from the moment it takes the request.
#. The mgmt side synchronizes the acknowledge, copies the response into
   ``RESULT``, ends the access with ``reg_ack`` and drops the request.
#. The core side sees the request fall and drops the acknowledge. Only then
   does ``core_busy`` fall.

The command is held stable while the request is high, and the response while the
acknowledge is high. Beside the handshake two levels cross from core to mgmt:
``core_ready`` is low during reset and the initialization sweep, and
``core_busy`` is high while a command is being handled. Their synchronizers
reset to the values that hold the mgmt side off (not ready and busy).

Resets
------

Each domain has its own active-low reset input, which goes only to the
asynchronous clears of a two-flop reset synchronizer in that domain
(``u_core_reset.u_sync`` and ``u_mgmt_reset_sync``). The input clears both
flops at once and the first flop takes a constant 1, so the synchronizer's
output falls with the input and rises on the second clock edge after the input
has risen. These four flops are the only ones with an asynchronous clear (see
Scan). Every other flop that has a reset resets synchronously, from the
synchronizer's output. A register behind a clock gate has its reset in the
gate's enable, so that it sees a clock edge during reset. The mailbox's
core-side response registers are the one exception (see below).

.. list-table:: Reset inputs
   :header-rows: 1

   * - input
     - minimum low time
     - inside the block
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles, clock running
     - The synchronizer's output empties every reset pipeline and gates the
       output of those to the west region, the spine and the columns. The
       release is stretched to at least 16 cycles and sent to the spine and to
       each slice through register pipelines of one depth.
   * - ``mgmt_rst_n``
     - 4 ``mgmt_clk`` cycles, clock running
     - The synchronizer's output is the reset of the register block and the
       mailbox's mgmt side.

Every register of the top that a reset clears is in reset from the first edge
that samples the reset input low. The input is bounded to one core period
through the synchronizer's clear-to-output arc (Timing constraints,
Exceptions), so that edge is the first or second one after the fall. In the
core, the gate at each pipeline's output puts the west region, the spine and
the columns into reset on that same edge, without waiting for the pipelines.
The slices' pipelines are emptied on that edge but not gated, so every slice
enters reset on the next edge from its pipeline's last stage. No port reaches
a slice but through the spine, which is in reset by then, and the reset's way
across a slice's own distribution stays a registered path.

The release is synchronous. The core reset is stretched so that its length no
longer depends on the input pulse. It lasts longer than any pipeline it must
flush, and since the pipelines to the spine and to the slices have one depth,
the whole core domain leaves reset in the same cycle. The spine cannot run
ahead of a slice that is still in reset.

After the core reset ends, each slice runs its sweep of 128 cycles and raises
``init_done``. The event ports become ready, and the controller takes commands,
only when all slices have raised ``init_done`` after that release. The event
ports' ready rises on the 152nd ``core_clk`` edge after ``core_rst_n`` rises
(2 edges for the synchronizer, 16 for the stretch, 3 for the pipeline, 128 for
the sweep, and 3 for the ready tracker and the ports' ready registers). This
is inside the 200 cycles that the interface promises.

A core reset alone
   The event ports and ``rpt_tvalid`` go low on the first edge that samples
   ``core_rst_n`` low and stay low until the sweep ends. Events in flight,
   counters, descriptors and epoch bits are lost. A record in the formatter is
   lost, or cut without ``rpt_tlast`` if it was being sent, and the next
   header beat shows the cut with ``rpt_tuser``. The register port keeps
   running. When the mgmt side sees ``core_ready`` fall, it sets ``STATUS``
   bit 8, and a ``CMD`` access that is waiting for the core ends with status
   ``RESET`` unless the core took it after the reset (housefly-urr interface,
   Core reset). ``ARG`` keeps its value.

A mgmt reset alone
   ``reg_ack`` is low and requests are ignored from the first edge that
   samples ``mgmt_rst_n`` low. ``ARG``, ``RESULT``, ``CMD`` and ``STATUS`` bit
   8 are cleared. The core goes on running, and a command already handed to it
   completes there and sends its record. After the release the register port
   takes requests by the rule in the housefly-urr interface, section
   Management reset.

Both together
   Each domain behaves as above. The mgmt side starts with its status
   synchronizers at not ready and busy. No command reaches the core before the
   sweep has ended.

Two rules keep the mailbox correct across resets.

After a mgmt reset, a ``CMD`` access waits until the status synchronizers have
filled, since until then they show their reset values and not the core. If it
then finds ``core_ready`` low, it completes with status ``RESET``. If
the core is still busy with the command from before the reset, the access waits
until ``core_busy`` falls, so it cannot receive the old command's response.
An acknowledge that arrives while no request is outstanding is ignored.

The core-side response registers and the enable that loads them are outside the
core reset. A command that finished just before a core reset keeps
its response, and the mgmt side takes it whenever it sees the acknowledge, even
if ``core_ready`` falls in the same cycle. The access then ends with ``OK`` and
the right data. These registers hold an unknown value from power-up until the
first command loads them, which is harmless because the mgmt side reads them
only on an acknowledge.

The core's ready level is low from the first edge that samples ``core_rst_n``
low until the 154th edge after ``core_rst_n`` rises. After a reset of the minimum
length, whose fall may be sampled only on the second edge, that is at least
156 cycles, about 115 ns, longer than one period of the slowest ``mgmt_clk``,
so the mgmt side sees every fall that begins while it sees the core ready.
The core takes a request only after it has seen the request low while it was
ready, so a request from before the reset is never taken, and a command met
by a core reset is not repeated.

Scan
----

The design has full scan. Every flop but the four of the reset synchronizers is
a scan flop, and every clock gate is an ICG whose test enable (SE) is
``scan_en``. The reset synchronizers' flops have an asynchronous clear, which
no ASAP7 scan flop has, and are on no chain. The chains are stitched into the
netlist during layout, by placement.

Each slice has 2 chains, balanced in length. The top has 9. Chains 0 to 7 hold
the core domain, and chain k passes through a share of the spine and west-region
core flops and then through both chains of ``u_slice_k`` in turn. Chain 8 holds
the mgmt domain alone. No chain crosses from one clock to the other, and no
lockup latch is needed. No chain ends on the first stage of a synchronizer,
which would put a flop that can go metastable straight onto a scan output. The
chain list, with the lengths from the stitched netlist, is in the housefly-urr
integration notes.

Floorplan
---------

The block is a strip between the uplink pipeline to the north and the downlink
pipeline to the south. Those neighbours fix its height, and the outline is
about 4 to 1. The slices sit in four columns of mirrored pairs along an
east-west spine, with the even slices in the south row (R0) and the odd slices
in the north row (MX). Column c, counted from the west, holds ``u_slice_2c`` and
``u_slice_2c+1``. Each slice faces the spine with its pin edge and keeps its
pin order in x.

Slice
~~~~~

The twelve two-port macros stand in one row along the slice's far edge, away
from the spine, grouped by table (flow, rating group, session) and by copy. The
two macros of one copy face each other (one in R0, one in MY), because the
macros' pins all lie on one edge (M4). The facing pin edges share a channel,
and only the read capture registers and the write drivers sit in it. The
forwarding and the adders of each table sit in the band between its macros and
the pin edge. By our estimate S3 has about 250 ps to spare at the slow corner,
which pays for the longer wires from the channels. The two descriptor macros sit
near the pin edge.

.. list-table:: Slice sizes (cell area is an estimate)
   :header-rows: 1

   * - figure
     - arithmetic
     - result
   * - two-port macro
     - 8.36 x 33.6 um
     - 280.9 um2
   * - descriptor macro
     - 14.63 x 6.0 um
     - 87.8 um2
   * - macro area
     - 12 x 280.9 + 2 x 87.8
     - 3,546 um2
   * - core
     - 160 x 75 um
     - 12,000 um2
   * - cells and macros at 62%
     - 0.62 x 12,000
     - 7,440 um2
   * - left for cells
     - 7,440 - 3,546
     - 3,894 um2, about 0.13 um2 for each of 30,000 cells
   * - cell density in the free area
     - 3,894 / (12,000 - 3,546)
     - 46%
   * - macro row width
     - 12 x 8.36
     - 100.3 um
   * - channel per facing pair
     - (160 - 100.3) / 6
     - 9.95 um
   * - logic band height
     - 75 - 33.6
     - 41.4 um

The macro row sets the width. Six facing pairs with channels of about 10 um fill
160 um. The adders cannot go in the channels, whose placeable rows come to about
200 um2 each, against some 230 um2 for one 64-bit datapath. An average of 0.13
um2 a cell fits the usual ASAP7 mix (a scan flop SDFHx1 is 0.36 um2, a two-input
gate 0.06 to 0.13 um2). The free area is then filled to 46%, which leaves room
for the scan flops, hold buffers and repair that layout adds. The first
synthesis will confirm the cell area. The flow's tap insertion skips rows
shorter than 14 um beside a macro. The floorplan script therefore gives the
channel rows their taps.

The macros are placed on the routing tracks. A two-port macro's pins are
24 nm squares on M4 at its pin edge, 24 nm from its M4 supply bars. Where an
M5 track lay 12 nm or less inside a pin edge, or an M3 track 11 nm or less, the
router reached the pins from that track and could not keep the spacing to the
bars (260 to 420 markers at each such edge, which no routing round removed).
We found these limits in six trial routes, 72 pin edges in all.
Every pin edge therefore lies halfway between two M5 tracks (pitch 48 nm,
offset 12 nm), and the M3 track inside it (pitch 36 nm, offset 9 nm) is 27 nm
in for the west macro of a pair and 21 nm in for the east one. Both patterns
repeat every 144 nm, so every pair is placed alike when the pair pitch is a
multiple of 144 nm.

.. list-table:: Macro row on the track grid
   :header-rows: 1

   * - figure
     - arithmetic
     - result
   * - core width
     - 6 x (2 x 8.36 + 10), in whole sites of 54 nm
     - 160.38 um
   * - pair pitch
     - 160.38 / 6, down to 144 nm
     - 26.64 um
   * - channel
     - 26.64 - 2 x 8.36, down to the next width that keeps both pin edges in
       place (96 nm above a multiple of 144 nm)
     - 9.888 um
   * - gap between pairs
     - 26.64 - 2 x 8.36 - 9.888
     - 0.032 um
   * - macro row
     - 5 x 26.64 + 2 x 8.36 + 9.888
     - 159.808 um
   * - first pin edge
     - row centred in the core, to the nearest 144 nm
     - 9.684 um (first macro at 1.324 um)

The core and the die keep their size (162.54 x 61.29 um).

Top
~~~

.. list-table:: Top sizes
   :header-rows: 1

   * - figure
     - arithmetic
     - result
   * - height
     - fixed by the uplink and downlink pipelines on either side
     - 178 um
   * - slice rows
     - 2 x 61.29 (slice height), each rounded up to 2.16 um
     - 125.28 um
   * - spine
     - 178 - 2 x 2.16 (edge margins) - 125.28, rounded to rows
     - 48.33 um
   * - west region
     - 1.3 x 1,275 um2 / 0.45 / 173.6 um, rounded up
     - 22 um
   * - width
     - 22.90 (first column) + 3 x 172.37 (column pitch) + 162.54 + 1.08
     - 703.62 um
   * - aspect
     - 703.62 / 178
     - 3.95
   * - die area
     - 703.62 x 178
     - 125,244 um2

The height is not ours to choose, because the pipelines to the north and
south fix it at 178 um. The slice came out of synthesis at 12,629 cells and
is only 61.29 um tall at 62% utilization, so the two slice rows leave 48 um
for the spine, twice the 24 um that its east-west wires were estimated to
need. We keep the slice at its utilization and give the difference to the
spine, where it doubles the horizontal tracks on M2, M4 and M6 between the
slice rows.

The west region holds the reset synchronizers, register block, mailbox,
snapshot controller and formatter, 1,275 um2 of cells at synthesis (the
formatter's 20 slots of 129 bits are most of it). We size it for 30% more
area after scan and repair, at 45% density over the full height, which gives
22 um. Because synthesis flattens the design, only registers and kept cells
carry their unit's name. The floorplan script lets each unnamed gate join the
region of most of its named neighbours, so that a unit's logic is fenced with
its registers. Without that, the formatter's read multiplexers were placed
just east of the fence, 4,600 nets crossed into the spine and the top's global
route overflowed by 119,000 tracks.

The column pitch is the slice width plus a 10 um channel, rounded down to
0.432 um so that every slice sits on the M5 track grid, which leaves 9.83 um
channels. The channel limit of 12 um applies between neighbouring slices of a
row. It does not apply to the spine, which is a region for the spine logic.

.. list-table:: Pin sides
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``ul_evt_*``
     - north, middle third (x from 237 to 473 um)
     - M5 and M7
   * - ``dl_evt_*``
     - south, middle third
     - M5 and M7
   * - ``rpt_*``, ``reg_*``, ``core_clk``, ``core_rst_n``, ``mgmt_clk``,
       ``mgmt_rst_n``, ``scan_*``
     - west, ``core_clk`` at the spine's height
     - M4 and M6
   * - slice signal pins
     - the slice's pin edge, facing the spine
     - M5
   * - slice supply pins
     - over the slice
     - M6

The west edge carries 234 signal pins over 178 um and the north and south edges
50 each over 236 um. Neither is crowded. The pins stand where release 1.0
put them: the top's floorplan reads the committed pin order (doc/pin_order.txt)
and places each pin on its layer and at its position, so every later release
is a drop-in. A slice has 188 signal pins on its 160
um pin edge.

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signals
     - power
   * - ``urr_slice``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps
   * - ``urr_top``
     - M1 to M7
     - M7 straps, M8 and M9 mesh

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a small change in a later release can
be made in the metal layers alone. The mix follows the last functional change,
the 16-bit record sequence number of release 1.1. It took 16 registers, a
16-bit incrementer with its enable and reset, 16 selects that put the field
into the 128-bit header beat, and a few hold buffers.

The spares stand in clusters of 16 cells and one tie cell. A cluster holds the
cells below.

.. list-table:: Cluster content
   :header-rows: 1

   * - kind
     - cell
     - count
     - use
   * - register
     - ``SDFHx1`` (LVT)
     - 2
     - a bit of state
   * - XOR
     - ``XOR2x1`` (RVT)
     - 2
     - an incrementer's sum bit
   * - select
     - ``AO22x1`` (RVT)
     - 2
     - a field into a wider word
   * - NAND
     - ``NAND2x1`` (RVT and LVT)
     - 2
     - carry, enable and reset terms
   * - NOR
     - ``NOR2x1`` (RVT and LVT)
     - 2
     - carry, enable and reset terms
   * - AOI
     - ``AOI22x1`` (RVT)
     - 1
     - an and-or term or a select of the other polarity
   * - OAI
     - ``OAI22x1`` (RVT)
     - 1
     - an or-and term
   * - buffer
     - ``BUFx2`` (RVT)
     - 2
     - a hold buffer or a repeater
   * - inverter
     - ``INVx1`` (RVT and LVT)
     - 2
     - polarity, since the scan flop has only ``QN``
   * - tie
     - ``TIELOx1`` (LVT)
     - 1
     - holds every input of the cluster low

The registers are the scan flop that the scan swap puts in for every register
of the design but the reset synchronizers', in LVT, the only flavour that
synthesis gives flops. The gates are RVT like most of the slice's logic and 110
of the 137 cells that the 1.1 ECO added. One NAND, NOR and inverter of each
cluster are LVT, for a path with little slack, because a change in the metal
layers cannot change a cell's flavour. The kit has no multiplexer, so ``AO22``
is the select. The thin cells (``xp`` drives) are left out, since the flow
keeps them from repair and a change should use cells that repair may resize. A
cluster covers 2.26 um2.

Density and pattern
^^^^^^^^^^^^^^^^^^^

In the slice the spares are placed after the first global placement and the
scan stitch, before the timing-driven placement. At the top they are placed
after the placement's setup repair, and the logic is legalized around them.
Put in before the timing-driven placement there, fixed clusters in the middle
of the arbiters and of the west region's logic moved the top's placed setup
by up to 100 ps from one layout to the next. Each level gets as many clusters
as make 1.8% of its standard-cell area at that point, which comes to about
1.6% of the routed standard-cell area. At the top six tenths of the clusters
follow the control logic, in the slice three tenths, and the rest spread over
the free standard-cell area.

* At the top, the control logic is the west region's fence (reset
  synchronizers, register block, mailbox, snapshot controller and formatter)
  and the per-slice arbiters ``g_slice[k].u_arbiter``, which take their
  clusters in proportion to their cell area.
* In the slice, the control logic is the pipeline's registers and clock gates
  outside the lanes (the valid, kind, row, descriptor, response tag and sweep
  registers).

The cells of each control set are found by name or by fence after the first
global placement, sorted along the longer side of their spread and cut into
equal groups, and a cluster goes to the middle of each group, so that the
clusters follow the density of the control logic. The other clusters are
spread on a 4 um grid of free places. Each one takes the place farthest from
the clusters already placed and from the blocked area, so that the clusters
keep to the middle of the free area. A cell takes the nearest free site to its
cluster's point. No spare stands within 2 um of a macro or a slice, in a
slice channel's fence, or at the top within four rows of the clock pin's
height, where the drawn trunk and the leaf buffers stand.

Tying and keeping
^^^^^^^^^^^^^^^^^

Every input of a cluster is tied low by its tie cell and every output is left
open. The spares are fixed, so every later placement and legalization works
around them. The gates, the tie cells and the tie nets are set
dont_touch, so that repair never buffers, resizes or removes them. The flops
are left free, because a dont_touch flop stops the tree builder, and repair
has nothing to do to them, since their inputs are constant and their outputs
open. The routed databases show dont_touch on every spare gate, tie cell and
tie net and on no spare flop, and ``make spare-check`` shows every spare of
the placement unchanged in the routed layout.

The spares are on no scan chain. Their inputs are constant, so a chain would
test little more than the shift path, and it would cost a wire and a hold
buffer at each link. A change that takes a spare flop threads it into a chain,
as release 1.1 did with its new registers.

Our checks count the spares as follows.

.. list-table:: Spares in our checks
   :header-rows: 1

   * - check
     - spares
   * - floorplan and scan, placed utilization
     - counted as cells
   * - floorplan and scan, starting utilization
     - not present (read from the floorplan)
   * - floorplan and scan, scan chains
     - left out of the chains by name, and failed if one is on a chain
   * - utilization of the routed level
     - counted, on a row of their own
   * - cell shares (hold buffers, SLVT)
     - left out of both shares by name, on a row of their own
   * - equivalence of the routed netlists
     - in the netlist, proved with registers free, so the spare flops without
       fanout need no pair in the RTL

Report and check
^^^^^^^^^^^^^^^^

``make spare-report`` reads each routed level's DEF and writes
``build/spares/LEVEL/spares.rpt``. It gives the spares' counts and area by
kind, their share of the standard-cell area, the spares that are not fixed,
the inputs that are not on a spare tie net and the outputs that are connected,
and each spare's name, cell and place. ``make spare-check`` fails if a report
shows a wiring fault or misses a kind, if a spare of the placement is gone or
changed in the routed layout, or if the last change cannot be built from the
spares near the snapshot controller. A spare is near when its centre lies
within 50 um of the bounding box of the controller's placed cells
(``u_snapshot_ctrl.*``), zero inside it.

.. list-table:: Spares that the last change needs near the snapshot controller
   :header-rows: 1

   * - kind
     - needed
     - use
   * - registers
     - 16
     - the sixteen bits
   * - XOR
     - 16
     - an incrementer's sum bit each
   * - NAND, NOR, AOI, OAI
     - 32
     - 15 carry gates, 16 reset gates (the scan flop has no reset) and the
       enable
   * - selects
     - 16
     - the field into bits 127:112 of the header beat
   * - buffers
     - 4
     - hold buffers

``make spare-check-too-few`` runs the near check on a copy of the top's report
that keeps one spare in eight, and passes only when the check fails there on
the need.

After a metal-only ECO some spares carry logic. The report calls a spare used
when its output drives a net, and lists each used spare with the net that it
drives, the number of loads and its input nets. A spare with an open output is
free when every input sits on a spare tie net, and half-used otherwise. The
kind table counts the used and the free spares beside all of them, and the
near check counts free spares only. ``make spare-check`` still fails a base
level on any used spare. ``make spare-check-eco`` checks the top after the ECO
(``urr_top_eco2``). It fails when no spare is used, when a used spare has an
input left on a tie net or open, when a free spare is half-used, or when a
spare differs from the 2.0 placement, and it runs the near check on the spares
that remain. ``make spare-pictures-eco`` draws the ECO's corner with the used
spares in red, the free spares in green and the rerouted nets in yellow.

Figures
^^^^^^^

The figures come from the layouts of run signoff-5 (runs/signoff-5.rst), both
built from the release 2.0 RTL.

.. list-table:: Spare cells of release 2.0
   :header-rows: 1

   * - figure
     - ``urr_slice``
     - ``urr_top``
   * - clusters
     - 17 (5 on the control logic, 12 spread)
     - 36 (20 in the west region, 2 on the arbiters, 14 spread)
   * - spare cells, tie cells included
     - 289, of them 34 flops
     - 612, of them 72 flops
   * - spare area
     - 38.4 um2
     - 81.4 um2
   * - share of the routed standard-cell area
     - 1.56%
     - 1.58%
   * - share of the core outside the macros or slices
     - 0.69%
     - 0.19%
   * - spares within 50 um of the snapshot controller
     -
     - 374 of 612, among them 44 registers, 44 XOR, 132 NAND, NOR, AOI and
       OAI, 44 selects and 44 buffers

The slice keeps its outline and its starting utilization of 61.9% for the
design's netlist at the floorplan. The spares add 0.42% of the core to it, and
the routed slice stands at 66.4%.

Clock tree
----------

``core_clk`` enters at the west edge at the spine's height. A trunk of buffers
runs east along the middle of the spine to the middle of the strip, between
columns 1 and 2. From there a balanced tree forks twice, first to the middle
of each half of the strip and then to the centre of each column. The last
buffer of each branch is the column's tap. It sits in the spine midway between
the column's two slice clock pins, so the north and the south slice are each
25 um of wire from it, and it drives both pins and two leaf buffers. The
response leaf buffer takes the registers that capture the column's two slices'
responses (``rsp_*`` and ``init_done``), with the clock gates in front of
them: the column's response merge and its ``init_done`` registers in the
ready tracker. The column leaf buffer takes every other top register and
clock gate nearest to that column, the west region's with the first column.
A column leaf left with nothing is removed; in the eight-slice top that is
the last column's. The tree builder makes the leaf trees below both. The trunk, the forks,
the taps and the leaf buffers are drawn by the layout script from the
floorplan, and the builder is given only the leaf nets and the nets behind
the clock gates. Drawn nets use double width and double spacing on M6 and M7.

The buffer positions follow from the floorplan. The slice clock pins lie at
the slices' centre lines, x = 22.90 + 172.37 k + 81.27 um for column k, so the
column centres are 104.17, 276.54, 448.91 and 621.28 um, and the spine's middle
is y = 88.29 um, halfway between the two rows of pins. The tree's centre is
midway between the outer columns (362.72 um), and each half's fork is midway
between its two columns (190.36 and 534.09 um). A run from one fork to the
next is cut into equal stages of at most 120 um. That is about the best
repeater distance for a BUFx16f on the clock wire model (19 ohm and 0.17 fF
per um), where the square root of 2t/rc, with t = 25 ps, is 123 um. The
trunk's 361 um then takes four stages of 90 um, each fork's 172 um two of
86 um, and each column's 86 um one. Every column tap is three buffers and
345 um of wire from the centre, on every branch alike.

.. list-table:: Drawn clock buffers
   :header-rows: 1

   * - buffers
     - cell
     - x (um)
   * - trunk
     - BUFx16f (LVT), BUFx24 (LVT) at the centre
     - next to the pin, then 90, 181, 272, 363
   * - forks
     - BUFx16f, then BUFx24 (LVT)
     - 276 and 190, 449 and 534
   * - column taps
     - BUFx24 (LVT)
     - 104, 277, 449, 621
   * - leaf buffers
     - BUFx12f (LVT)
     - one row north of each tap
   * - response leaf buffers
     - BUFx12f (LVT)
     - one row south of each tap

The buffers stand on the spine's middle row, fixed before the placed cells
are legalized around them, and a buffer that would cover a tap cell moves to
the next free site east. On the routed layout a 90 um trunk stage takes 27 to
36 ps at the slow corner (late), and the edges at the buffer inputs stay
between 19 and 40 ps. The eight slice clock pins are reached at 305 to 311
ps, the west half 5 ps after the east, because their routed wires differ a
little.

The slices' port registers are clocked the slice view's own insertion after
the slice pin, about 210 ps at the slow corner (the view's min and max clock
tree path, averaged). A leaf tree is shallower than that, so the layout script
puts buffers after a leaf buffer, one a round, until the mean arrival at its
registers is within 10 ps of the mean arrival at the slices' port registers.
A round takes a BUFx4f, or a stronger buffer where the BUFx4f would make the
mean more than 10 ps late. The response leaves, of 133 registers each, took
one to three. The response leaves keep the response capture registers close
to the slices' port registers, as the slices' shared output hold budget
needs (Slice port budgets, below): on the column leaf, column 2's response
merge sat behind its clock gate at the end of the leaf's deepest branch,
94 ps after slices 4 and 5 at the fast corner. The builder builds the gated
nets' trees first and the leaf trees after them, so that a leaf tree is
balanced against the time behind its gates. Last, a buffer goes in front of
the clock pins of each group of the top's port registers that is more than
15 ps before the mean arrival, from which the port budgets count. A routed
buffer adds about 28 ps, so a register nearer the mean than half of that is
left alone, because the buffer would make it later than it was early.

Inside the slice the SRAM clock pins hang on the register tree. The tree builder
otherwise puts them on a separate macro tree that is clocked well ahead of the
flops. Note that the two-port macros' clock pins carry a different internal
delay from the flops. The arrival table lists each macro class separately.

.. list-table:: Clock budget
   :header-rows: 1

   * - figure
     - limit
     - plan (estimate)
     - measured
   * - insertion, west pin to any flop or macro clock pin, flat
     - 650 ps
     - 250 trunk + 150 column + 180 slice = 580
     - latest 556.7 (mid), 598.6 (late), slow corner
   * - skew within a slice
     - 60 ps
     -
     - 26.5 ps, slow corner
   * - skew across the block
     - 120 ps
     -
     - 69.2 ps, slow corner
   * - clock pin slew, typical corner
     - 60 ps
     -
     - 42.7 ps

The measured figures come from the flat routed database of layout resp-1
(``make measure-top`` in signoff-10), as a table of clock arrival at every
slice's port registers and at each macro class, in all eight positions, and
a table of clock pin slew at every corner and mode. Both are written by the
own measurements of the routed top.

Slice port budgets
------------------

All eight copies are built from one layout, so the slice has one set of port
budgets, and it must hold in every position. A budget counts from the slice's
mean clock arrival. Its setup side splits the period at the pin edge, and its
hold side gives the earliest change at an input, or the time an output must
stay, after that reference. Each side then repairs its own share: the slice
closes hold against the -min of its ports, and the top closes what it sees
through the slice's timing view.

.. list-table:: Slice port budgets (ps)
   :header-rows: 1

   * - ports
     - mode
     - setup side (-max)
     - hold side (-min)
     - allowed by layout resp-1
   * - ``rst_n``, ``op_*``
     - func, shift
     - 370, 5000
     - 0
     - +20.0 (``op_*``, slice 0, FF); +33.5 (``rst_n``, slice 1, FF)
   * - ``scan_in``
     - func, shift
     - 370, 5000
     - 0
     - +30.7 (slice 0, FF)
   * - ``rsp_*``, ``init_done``
     - func, shift
     - 370, 5000
     - -60
     - -44.2 (slice 5, FF)
   * - ``scan_out``
     - func, shift
     - 370, 5000
     - -10
     - +0.7 (slice 0, FF)

The hold side comes from the flat layout. A spine register and the slice
share the top's tree down to a branch point. Below it the timer takes the
early derate on one branch and the late derate on the other, and above it
the common part cancels. For an input, the slice may count on the data
changing no earlier than the following time after its reference::

    (spine register output, early - branch, early) - (slice clock pin, late - branch, late) - (slice mean, early - slice clock pin, early)

The spine register's own clock-to-output is counted, because every layout
has it. For an output, the spine register needs the data to stay for the
following time after the slice's reference::

    (spine register clock, late - branch, late) - (slice clock pin, early - branch, early) - (slice mean, late - slice clock pin, late)

The output's -min is the negative of that. The top's wires and logic, less
its register's hold time, are the top's share. The hold uncertainty of 8 ps
is set in both constraint files, so it is not part of the budget. The budget
is the worst figure over the eight positions, both corners and every port of
the group, less 5 ps for the spread between layout runs, rounded down to 5
ps, and an input's -min stays at most 0, the limit on the slice's input
minimum delays. The responses needed -38.1 to -50.4 ps on the layouts of the
closure work, so they get -60.

For example, slice 5's responses go to column 2's response merge, whose
register ``g_column[2].u_rsp_merge.u_data.q[82]`` is clocked from the
column's response leaf; its clock leaves the slice's at
``clk_tree_east_west_1``, the column's tap (179.3 ps early, 205.4 ps late at
FF). The register is clocked at 379.2 ps late, the slice's clock pin at
183.7 ps early and 210.8 ps late, and the slice's mean at 336.1 ps late. The
response must stay (379.2 - 205.4) - (183.7 - 179.3) - (336.1 - 210.8) =
44.1 ps past the slice's reference (44.2 ps from the unrounded arrivals),
within the 60 ps that the slice holds. The response leaves are delayed to the slices' mean, but the
derates below the tap take about 45 ps over the two branches. For the
inputs, the spine registers' own clock-to-output covers that, and the closest
case allows +20.0 ps. The figures are layout resp-1's (``make measure-top``
in signoff-10).

The figures are measured again on every layout. ``make measure-top`` prints
the derivation for each group, position and corner with the clock table, and
fails when the slice's constraints ask for less than the layout needs.

Power
-----

Each level has a grid of its own. The slice has M1 and M2 rails and M5 and M6
straps, and its supply pins are on M6. The M5 straps cross the macros' M4
supply pins. At the top the spine and west region have rails and M5 and M6
straps, M7 straps run over the whole die and land on the slices' M6 pins, and
a dense M8 and M9 mesh is fed at bumps 50 um apart on each rail.

In the slice the M6 straps (0.288 um every 5.4 um) are the supply pins. M5
straps of 0.12 um, a VDD and a VSS strap 0.192 um apart, carry the current
down to the M1 and M2 rails through a via stack at every crossing. The rows in
a channel are cut to about 5.9 um by the macros' 2 um halos, so only the M5
straps that cross the channel feed them. The clock tree's leaf buffers sit in
those rows, next to the capture registers and the macro clock pins that they
drive. With M5 straps every 5.4 um a channel held one strap pair, in the first
channel 0.9 um from the west end of its rows. Two leaf buffers 2 to 3 um east
of it drew 25 uW, 37 uA through one via stack, and sign-off found a drop of
3.58 mV (0.51%) there. Of that, 0.8 mV was in the via stack (about 20 ohm) and
2.6 mV along the rail, whose M1 and M2 in parallel have 28 ohm/um. The scan
enable's buffer tree does not toggle in functional mode and draws 6 uW over all
of its 250 buffers, so it adds nothing to the drop.

The M5 pitch is therefore a fifth of the pair pitch, 26.64 / 5 = 5.328 um,
and the strap pairs lie 2.664 um either side of each channel's middle. Every
channel row then has two via stacks on each net, at most 2.7 um from any cell
and within 0.4 um of its ends. For the same 37 uA midway between them, the rail
gives 2.664 x 28 / 2 = 37 ohm, where the two buffers had 60 to 90 ohm of rail
to their one via stack before. The two via stacks share the current, and the
estimate comes to about 1.8 mV (0.25%) in all. The straps take about as much
of M5 as at 5.4 um. A sixth of the pair pitch (4.44 um) dropped about as
little, but took 22% more of M5, and the global route of that layout was 506
tracks over, against 8 now.

.. list-table:: Static drop of the slice at 23.0 mW
   :header-rows: 1

   * - M5 straps
     - VDD
     - VSS
     - worst place
   * - every 5.4 um
     - 2.21 mV (0.32%)
     - 3.58 mV (0.51%)
     - leaf buffers in the first channel
   * - every 5.328 um, two pairs in each channel
     - 1.47 mV (0.21%)
     - 1.40 mV (0.20%)
     - the descriptor macros

The cells in the channels now drop at most 0.14 mV, and the two-port macros
1.39 mV.

The static drop limit of 2% is divided between the levels, because their drops
add. The slice may drop 0.5% (3.5 mV of 0.7 V) and the top 1.5% (10.5 mV). The
drop is computed at the workload's power, with 1.5 mW added for each
``fakeregfile_128x64`` and 0.5 mW for each ``fakeram7_64x28``, on top of what
their Liberty gives.

Each SRAM clock pin is behind a clock gate in its wrapper, enabled by that
port's read, write or chip enable. The reason is the macros' Liberty, which
charges 1.345 pJ for each clock edge. An ungated pin at 1.35 GHz draws
1.345 pJ x 2 edges x 1.35 GHz = 3.6 mW, so a two-port macro (two clock pins)
draws 7.3 mW against its assumed 1.5 mW, and a slice's macros 94 mW against
19 mW. Gated, a pin draws only in cycles in which its port is used. On the
workload a slice sees a quarter event per cycle, and each event reads and writes
one macro per table, so the slice's macro pins are enabled 1.5 times per cycle
in all. That comes to about 5.4 mW for the twelve two-port macros of a slice,
or 0.45 mW each (estimate). The power run of the slice breaks out the real
macro figure.

The slice's timing view carries no power, and the first whole sign-off run at
the top gave every slice instance 0 mW, so its drop saw only the spine. The
top's sign-off settings therefore load each slice with the 23.0 mW of the
slice's own run, its SRAMs at 1.5 mW and 0.5 mW included, 184 mW for the
eight.

Top grid
~~~~~~~~

The top's grid is sized from the current that the slices draw. A slice takes
23.0 mW, which is 32.9 mA at 0.7 V over 162.54 x 61.29 um, or 3.3 uA per um2.
The eight slices draw 263 mA, and the spine and west region about 6 mA more. A
bump feeds a 50 x 50 um square, so a bump over the slices carries 8.3 mA.

The current enters at the bumps on M9, spreads through the M8 and M9 mesh, goes
down the M7 straps into the slices' M6 pins and runs along those to the cells.
Each of these wires is fed at both ends and loaded along its length, so its
middle drops i L^2 r / 8, where i is the current drawn per um of wire, L the
distance between feeds and r the wire's resistance per um. We take sign-off's
sheet resistances (0.38 ohm/sq on M6, 0.401 ohm/sq on M7 to M9) and cuts (8.2
ohm on V6 and V7, 6.3 ohm on V8).

.. list-table:: Top grid, drop over a slice (estimate)
   :header-rows: 1

   * - part
     - wires
     - fed every
     - drop
   * - the slice's M6 pins
     - 0.288 um every 5.4 um
     - 10.773 um (M7)
     - 0.34 mV
   * - M7 straps
     - 0.544 um every 10.773 um
     - 5.4 um (M8)
     - 0.10 mV
   * - M8 straps
     - 1.6 um every 5.4 um
     - 6.25 um (M9)
     - 0.02 mV
   * - M8 and M9 around a bump
     - 1.35 and 1.25 ohm/sq
     - 50 um (bumps)
     - 3.1 mV
   * - V6, V7 and V8 arrays
     - 28, 147 and 252 cuts a crossing
     -
     - under 0.1 mV
   * - total
     -
     -
     - 3.6 mV (0.5%)

Most of the drop is in the mesh around the bumps. Taken as a sheet of Rs = 1.35
ohm/sq, fed at a 3 um landing and loaded evenly out to the 28 um radius of the
bump's square, it drops I Rs / (2 pi) x (ln(28 / 3) - 0.5) = 3.1 mV for the
bump's I = 8.3 mA. The first mesh had straps of 1.6 um every 25 um per supply
(6.3 ohm/sq) and drops 14 mV by the same estimate. M8 and M9 carry no signals at
the top, so they now cover 59% and 64% of their layers. Both stay within the
kit's 2.0 um maximum width, with the 1.0 um spacing that wide wires need. The M9
pitch of 6.25 um divides 50 um, so a bump column always lands on a strap of its
supply.

M7 is shared with the router. Its straps have the largest width that M7 takes
(0.544 um), VDD and VSS run as a pair 0.072 um apart, and a pair blocks 21 of
the 168 tracks in a pitch. That leaves 87% of M7 to signals, as before.

Sign-off's drop check feeds each supply along the whole of its M9 straps, so it
does not see the mesh around the bumps. It joins each slice's load to the
slice's M6 pins near their middle, so a slice's 33 mA leaves the top's grid on
the line x = 104.166 um + n x 172.368 um, about 3 mA on each pin. The M7 pitch
is therefore a sixteenth of the column pitch (172.368 / 16 = 10.773 um), and its
offset puts a VDD and VSS pair over that line in every slice. The first grid's
straps lay 3.9 um and 6.9 um from the line, and the pins' own resistance of
1.3 ohm per um between strap and middle took 6.5 mV of the 22.3 mV that the
check reported. With the pair over the middle, each pin's 3 mA goes straight
down a V6 array of 0.29 ohm.

The spine's cells draw little (6 mA), but they hang on 18 nm rails of 46 ohm/um
(M2), so a rail must never run far from a via stack. The M5 straps every 5.4 um
keep every cell within 2.7 um of one. The channels between slice columns are
only 9.8 um wide and lose 2 um of grid on each side to the slices' halo. The
channel between columns 1 and 2 holds the middle of the clock tree, and the M5
offset puts two straps of each supply into it.

Four-slice derivative
---------------------

``urr_top4`` is housefly-urr at ``NUM_SLICES = 4``, for a chip with fewer
subscribers per engine. It holds 512 sessions, keeps two events per cycle with
sessions spread evenly and the 11-cycle charge latency, and has ``urr_top``'s
ports, so that a chip can take either top. It is release 3.0. The eight-slice
top stays release 2.1.

Function and levels
~~~~~~~~~~~~~~~~~~~

The RTL is release 2.1's (the frozen 2.0 RTL with the mailbox patch, applied
to a copy), at four slices. Sign-off sets no parameter, so the derivative's top
is a one-file wrapper, ``urr_top4``, that instantiates ``urr_top`` at four
slices as ``u_top``. Every instance name in its netlist starts with
``u_top.``, and the slices are ``u_top.g_slice[0].u_slice`` to
``u_top.g_slice[3].u_slice``. The slice is the released ``urr_slice``, with its
layout and views unchanged.

Slice ``k`` owns the sessions whose index modulo 4 is ``k``, and the local
session is the index divided by 4. A session index from 512 to 1023 is in no
slice: such an event is accepted, charges nothing and is counted in
``DROP_COUNT``. At eight slices that path could not be reached. A snapshot or
descriptor command for such a session is refused (status ``REFUSED``), as a
session out of range is at any slice count, and touches no table, so the
session with the same low bits keeps its counters. The register ``ID`` reads
0x5552_0104.

With sessions spread evenly each slice is offered half an event per cycle,
against a quarter at eight slices, and still grants one operation per cycle.
The event path keeps its length, because every slice has its column register
whatever its column: an event is charged 9 cycles after the port handshake
without contention, as at eight slices.

Floorplan
~~~~~~~~~

The strip keeps the eight-slice top's height, rows, spine and west region and
drops two columns. Its width follows the eight-slice rule for two columns.

.. list-table:: urr_top4 sizes
   :header-rows: 1

   * - figure
     - arithmetic
     - result
   * - height
     - fixed by the uplink and downlink pipelines
     - 178 um
   * - spine
     - as in the eight-slice top
     - 48.33 um
   * - west region
     - the eight-slice top's, whose units are the same
     - 22 um
   * - width
     - 22.896 (first column, 53 x 0.432) + 172.368 (column pitch,
       399 x 0.432) + 162.54 (slice) + 1.08 (east margin)
     - 358.884 um
   * - aspect
     - 358.884 / 178
     - 2.02
   * - die area
     - 358.884 x 178
     - 63,881.4 um2
   * - channel between the columns
     - 22.896 + 162.54 to 22.896 + 172.368
     - x = 185.436 to 195.264 um

The even slices stand in the south row in R0 and the odd ones in the north row
in MX, column ``c`` holding ``u_slice_2c`` and ``u_slice_2c+1``, as at eight
slices. The west region holds the same units. The ingress, steering and
arbiters are fenced in a 120 um band of the spine centred on the channel
(x = 130.3 to 250.3 um), under the event pins.

Pins
~~~~

The pins stand in the committed pin plan of the derivative
(doc/pin_order_top4.txt), which the floorplan reads. It is generated from the
eight-slice top's plan by scripts/derive_pin_order.py. The west edge is the
same pin for pin, so the host side does not change. The event pins keep their
order and their place at the two ends of the channel, which lies one column
pitch further west. M5 pins move by 172.368 um, 3,591 M5 pitches. The column
pitch is not a whole number of M7 pitches (0.064 um), so M7 pins move by
172.352 um, 2,693 pitches, 16 nm less, which keeps every pin on its track and
the order unchanged. The event pins then lie from x = 185.81 to 190.33 um, in
the middle third (119.63 to 239.26 um).

Scan chains
~~~~~~~~~~~

Every scan port carries a chain. Chains 0 to 3 run from ``scan_in[k]``
through top flops into slice ``k``'s two chains and out at ``scan_out[k]``.
Each slice's chains hold 3,018 flops, and the top's 5,948 core flops are
fewer than the four slices' 12,072. The eight-slice top's RTL joins each
slice's two chains into one port, and release 3.0 keeps that RTL, so each of
chains 0 to 3 holds at least 3,018 flops and no split of the top's own flops
can make the chains shorter. Chains 4 to 7 take the core flops in
four equal parts of 1,486, each a run of the walk that keeps each clock gate's
flops together, and chains 0 to 3 each take the one core flop nearest its
slice's pin edge. Chain 8 holds the 161 mgmt flops. Shift time is set by the
3,019-flop chains.

Clock tree
~~~~~~~~~~

The trunk script of the eight-slice top draws the tree from the slice columns
that it finds. At two columns the trunk runs from the west pin to the centre
at x = 190.36 um, midway between the column centres 104.17 and 276.54 um, and
one fork drives the two column taps. Each tap drives its two slice clock pins
and a leaf buffer.

Three changes come from the derivative's geometry. First, every top register
hangs on the leaf of its nearest column, and the steering band's middle lies
within 0.1 um of the midpoint between the columns, so the first leaf took the
west region and nearly all of the steering unit: 5,627 registers, whose tree
came out 72 ps after the slices' port registers. A leaf of more than 2,000
registers, counted through its clock gates, is split by position into parts
of about equal count, each with a leaf buffer of its own on the tap. Second,
the leaf trees are still deeper than the slices' own insertion, so the two
slice clock pins of each column get buffers on their tap, one round at a time,
until the slices' port registers lie within 10 ps of the leaves' registers.
Third, the eight-slice top's tree builder stacked leaf buffers in the channel
rows at the spine's mouths, which set that top's static drop (26 buffers and
352 uW in four rows). Every builder buffer that drives only clock pins goes to
the middle of its loads before it is legalized, and the clock stage reports
the densest four rows of clock buffer power in the channel's south and north
rows and at the spine's two mouths into the channel.

The limits are those of the eight-slice top: insertion at most 650 ps flat
from the west pin, skew at most 60 ps in a slice and 120 ps across the block,
core port skew at most 37 ps (own goal 33 ps), clock-pin slew at most 60 ps in
sign-off's clock check at the typical corner (own goal 54 ps), flat hold of at
least +5 ps on every spine-to-slice path, and hold buffers under 7% of cell
area. The tree is built to 50 ps of slew (55 ps at the sinks) at the slow
corner, and the project's own slew check reads every clock pin at every corner
and mode.

Power grid
~~~~~~~~~~

The grid is the eight-slice top's: rails and M5 and M6 straps in the spine and
west region, M7 straps over the whole die landing on the slices' M6 pins, and
the M8 and M9 mesh. The M7 pitch is a sixteenth of the column pitch, so each
slice sees the same straps, and the M9 pitch divides 50 um, as before.

The M5 straps are placed from the channel. The channel's rows lie between the
slices' 2 um halos, from x = 187.436 to 193.264 um (5.828 um), and two strap
pairs of 0.312 um one pitch (5.4 um) apart fit in them with 0.116 um to
spare. The offset puts the
first pair's VDD strap at 187.556 um, so the pairs stand at 187.56 and
192.96 um and every rail of the channel is fed at both ends, the longest run
from a point of rail to a via stack being 2.70 um, as in the eight-slice
top's channels. The eight-slice offset would have put one pair into the west
halo here and fed each rail from its east end alone, up to 5.0 um away. The
grid stage writes every channel rail's distances to its nearest via stacks
and stops if a rail is fed from one end only.

The slice's load doubles at four slices. Its own power is measured by a
sign-off run of the released slice whose bench is the four-slice top, and
that figure gives ``urr_top4``'s slice power for the drop analysis.

Spare cells
~~~~~~~~~~~

The top's spares follow the eight-slice top's mix and rules, at 1.8% of the
standard-cell area at placement: 26 clusters, 15 of them over the west region's
control logic and one over the arbiters, and the near check asks that a
1.1-size change fits within 50 um of the snapshot controller.

Verification
------------

The reference model is written from the housefly-urr interface before the RTL.
It keeps both copies of each table per slice, as the slices do, and follows
the epoch bits. It works from the block's ports alone, because the sign-off
command runs the testbench without reaching inside the design. A snapshot is
checked against the prefix and 32-cycle rules of the interface, and events of
other sessions that were accepted 32 cycles or more before the access began
are booked into their own live copies first, so that a range moved between
sessions is predicted too. The self-checking testbench works at the top and tests each slice
where it stands. It is written by someone other than the RTL's author. The
bench and the model take the slice count and the module under test from the
bench defines ``URR_NUM_SLICES`` and ``URR_DUT`` (8 and ``urr_top`` when
unset), which the derivative's design file sets to 4 and ``urr_top4``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``test=workload``
     - both streams valid every cycle, sessions uniform, at least 10,000 cycles
       without a snapshot
     - prints ``FIGURE events_per_cycle`` (at least 1.98), and gives the
       activity for power
   * - ``test=snapshots``
     - both snapshot kinds over random descriptors, under traffic
     - each record beat by beat, ``RESULT`` and the counters left behind
   * - ``test=hazards``
     - a FIFO backlog across a flip, back-to-back events to one counter,
       overlapping ranges, a flow and a rating group moved between two sessions
       of one slice whose live copies differ, with and without the old owner's
       snapshot, and in each slice a snapshot of a session whose events fill
       both streams
     - coverage by grant order, no event lost or counted twice while the host
       rule for moving entries is kept, the old owner's usage in the new
       owner's record when it is broken, and equal uplink and downlink counts
       in the record taken between two full streams
   * - ``test=backpressure``
     - ``rpt_tready`` low for long stretches and at random, two snapshots
       back to back
     - no beat lost or merged, events keep flowing
   * - ``test=errors``
     - descriptors past the end of a table, bad opcodes, out-of-range
       sessions, snapshots without a valid descriptor; below eight slices,
       events of sessions past the last one on both streams beside sessions of
       the same low bits, and commands to them
     - ``REFUSED`` with nothing changed, ``DROP_COUNT`` in mid-traffic and at
       the end, every record of the look-alike sessions
   * - ``test=wrap``
     - counters driven close to the top of their fields
     - byte and packet fields wrap without carrying
   * - ``test=core_reset``
     - a core reset alone in mid-traffic, during a walk and in each cycle of a
       mailbox transfer, with commands pending across it
     - ``RESET`` status, the sticky bit, ``ARG`` kept, a finished response kept,
       the cut record, an access in the first cycle after
   * - ``test=mgmt_reset``
     - a mgmt reset alone in each cycle of a transfer
     - no stale response, the core's command completes, an access in the first
       cycle after
   * - ``test=resets_min``
     - both resets at their minimum length, alone and together, from a random
       start state, in mid-traffic
     - a clean restart, ready within 200 cycles
   * - ``test=cut_record``
     - a record cut so that the beat counts add up across two records
     - the receiver drops the cut record at the next header

The sign-off command runs the testbench on RTL and netlists, and its mutants
check runs from the first landing whose testbench passes. Surviving mutants get
better tests. Coverage is judged from RTL freeze on.

Two small Murphi models (``make model``, outside CI) check the snapshot
protocol and the slice pipeline cycle by cycle before their RTL is written. Each
counterexample they find becomes a testbench case.

Checks of our own cover what the sign-off command does not measure.

* ``make latency`` holds the 11-cycle bound at every slice, at eight slices
  and (``make bench-top4``) at four.
* ``make reset-x`` is a short four-state simulation in which no control output
  is unknown after reset.
* A scan shift simulation passes a pattern through every chain.
* Flat timing across both levels at both corners, with extracted parasitics,
  including hold on all spine-to-slice paths under one set of slice budgets.
  It times each input of a gate on its own, as sign-off's timer does; the
  layout tool's reading with a gate's inputs switching together is reported
  beside it, by slice position, as a note.
* The clock arrival table, insertion and skew, from the flat routed database.
* Utilization, channel widths, the hold-buffer share (under 7% of cell area)
  and the SLVT share (at most 35% of cells).
* A CI script holds the placed design and the flow settings to the floorplan and
  scan targets (utilization, keep-outs, pin sides, macro orientation, chains and
  routing layers).

Before a check of ours is relied on, it is run once on a bad input and seen to
fail. A check that cannot run fails.
