housefly-urr design review
==========================

The plan of housefly-urr was reviewed against the requirements before design
work, by working concrete cases through it. Only faults shown by a failing case
were kept. Each is listed below with the case that fails, its severity, what
changed in the specification and the run that covers it. Runs named
``test=...`` are runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rpt_tready`` is held low while two snapshots are requested back to
       back. The first record fills the formatter buffer, and the second
       command writes its header into the full buffer because the header took
       no credit. The header is lost or overwrites a beat, and the two records
       run together.
     - serious
     - The header takes a credit like each entry operation.
     - ``test=backpressure``, both records checked beat by beat
   * - R2
     - A snapshot is stalled on ``rpt_tready`` when ``mgmt_rst_n`` pulses and
       drops the request. The first access after the reset, a descriptor read,
       meets the old command's acknowledge and completes with its response. The
       read never runs, and a descriptor write would be lost although
       acknowledged.
     - serious
     - ``core_busy`` crosses to mgmt, and mgmt raises a request only with
       ``core_busy`` and the acknowledge low.
     - ``test=mgmt_reset``, reset in each cycle of a transfer and an access in
       the first cycle after
   * - R3
     - A core reset during a transfer clears the acknowledge and the response a
       few ns after they were raised, while mgmt's synchronizer still carries
       the acknowledge. Mgmt completes with cleared data during the sweep, or
       misses the acknowledge so that the command runs twice. A reset during a
       walk also cut a record without ``rpt_tlast`` and without a way to see
       the cut.
     - serious
     - ``core_ready`` crosses to mgmt. A waiting access ends with status
       ``RESET`` and is not repeated, ``STATUS`` bit 8 records the reset, and
       the header carries the entry count.
     - ``test=core_reset``, reset in each cycle of a transfer and during a walk
   * - R4
     - A descriptor write waiting at the crossing is issued into a slice that
       is still in reset or sweeping, and is lost. A later descriptor read
       returns zero, or a snapshot waits for its descriptor indefinitely.
     - serious
     - The controller takes no command until all slices have raised
       ``init_done`` after the release.
     - ``test=core_reset``, a descriptor write and a snapshot pending across
       the reset
   * - R5
     - ``core_rst_n`` is low for two cycles in front of a reset pipeline of
       three. The spine leaves reset first, samples a stale ``init_done`` and
       raises ready, and events are lost in the sweep.
     - serious
     - The core reset is stretched to at least 16 cycles, the pipelines to the
       spine and to each slice have one depth, ``init_done`` counts only after
       the release, and each input has a stated minimum length of 4 cycles.
     - ``test=resets_min``, minimum-length resets from a random start state in
       mid-traffic
   * - R6
     - The macros' Liberty charges 1.345 pJ per clock edge, so at 1.35 GHz an
       ungated two-port macro draws about 7.3 mW and a descriptor macro 3.6 mW,
       against the assumed 1.5 and 0.5 mW that sign-off adds on top. The slice
       grid would drop about 8 mV under a macro against its 3.5 mV share.
     - serious
     - Each SRAM clock pin is gated in its wrapper by that port's enable, which
       brings a two-port macro to about 0.45 mW on the workload (estimate).
     - sign-off's power and ir checks of the slice, with the macro power broken
       out in the run record
   * - R7
     - An event queued in a FIFO when its session's flip is granted charges the
       new copy, although it entered the block before the flip. That is right,
       but the plan's wording then defined coverage by entry time, and a model
       written from it would report an error.
     - minor
     - Coverage is defined by grant order at the slice's arbiter, and the
       reference model places the flip in the slice's stream of grants.
     - ``test=hazards``, a FIFO backlog across a flip, and ``make latency``
       for the bound that the drain wait relies on
   * - R8
     - A descriptor with flow base 250 and 10 flows runs past flow 255 onto
       entries of another session. A read-and-reset snapshot then clears counts
       that may belong to that session's live copy.
     - minor
     - A descriptor write whose range runs past the end of its table is
       refused with status ``REFUSED``. The outcome of overlapping ranges is
       specified.
     - ``test=errors``
   * - R9
     - A valid bit behind a clock gate whose enable is an upstream valid,
       itself in reset, sees no clock edge during reset and keeps its power-up
       value.
     - minor
     - The reset is in the enable of each clock gate.
     - ``make reset-x``
   * - R10
     - Twelve macros 8.36 um wide in a 160 um row leave a channel of about
       10 um per facing pair. That is some 200 um2 of rows against about
       230 um2 for one 64-bit datapath, so the adders do not fit there.
     - minor
     - Only the capture registers and write drivers sit in the channels. The
       adders and the forwarding sit in the band toward the pin edge.
     - the slice placement run and its congestion map
   * - R11
     - Read as a channel between slices, the spine would be at most 12 um
       wide, and the stretch west of the steering unit cannot carry its roughly
       400 wires.
     - minor
     - The 12 um limit applies between neighbouring slices of a row. The spine
       takes what the slice rows leave of the fixed 178 um height (48 um), and
       its global route has one track of overflow, so the FIFOs and arbiters
       stay in the middle.
     - the top's global route (stage figures of the route stage)

Several parts of the plan were worked through and held. In function, these
were the forwarding distance of three operations, events to one counter in
consecutive cycles, both streams aimed at one slice, a merge racing live events
and two snapshots in a row. In performance, a queue model gave 2.00 events per
cycle at a FIFO depth of 4, and the event path came to 9 cycles. In layout, the
outline, the slice utilization from the LEF macro areas and the pin count of
each edge fitted. In timing, the SRAM read, the epoch select, the spine
transport and the ``rpt_tready`` paths met the slow corner, the insertion delay
came to about 460 ps and hold into the macros held. The cell count of each level
fits what sign-off takes in one run. All of these are hand estimates and not
runs.

Second review
-------------

A second review of the fixed plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R12
     - A record announces 10 entries, and a core reset cuts it after its
       fourth entry beat. The next record has a header and 5 entries. A
       receiver that counts beats sees 10 beats after the first header, the
       last with ``rpt_tlast``, and takes the two as one record that passes
       the entry-count check.
     - serious
     - ``rpt_tuser`` is high on each header beat. The receiver discards an
       unfinished record when it sees a header.
     - ``test=cut_record``, with exactly these lengths
   * - R13
     - A flow or rating group is moved from one session to another by a
       descriptor write while the old session still has counts in it. The
       counts stay in the copy that the old owner's epoch named. When the new
       owner's epoch names the other copy, its first read-and-reset snapshot
       reads zero and flips it onto the old counts, so the snapshot after that
       reports the old owner's usage with its own.
     - serious
     - Specified as a host rule. Before a descriptor write takes entries away
       from a session, the host stops that session's events, lets them drain
       and completes a read-and-reset snapshot under the old descriptor. Both
       copies of those entries are then zero.
     - ``test=hazards``, a flow and a rating group moved between sessions with
       different epochs, with and without the rule
   * - R14
     - A core reset clears the mailbox response after the acknowledge was
       raised but before mgmt has captured it. The access ends with wrong data,
       or as ``RESET`` for a command that had completed.
     - serious
     - The core-side response registers and their load enable are outside the
       core reset. Mgmt takes the response when it sees the acknowledge, even if
       ``core_ready`` falls in the same cycle.
     - ``test=core_reset``, reset swept over each cycle of the transfer
   * - R15
     - The top's IR check states no load for the slices, so it could pass
       with the eight slices drawing nothing.
     - serious
     - Held. The first whole run at the top gave each slice 0 mW. The top's
       sign-off settings now load each slice with its own run's 23.0 mW, and
       the drop rose from 1.76% to 3.18%, which is open.
     - sign-off's power and ir checks at the top, whose power figure of
       188 mW contains the slices' 184 mW
   * - R16
     - A register access while the core is in reset or in its sweep may wait
       or may fail, since the plan said neither. The testbench and the RTL can
       then disagree, and a host cannot tell what to expect.
     - minor
     - Specified. After a mgmt reset an access waits until the status
       synchronizers have filled. After that, a ``CMD`` access that finds
       ``core_ready`` low completes at once with status ``RESET``.
     - ``test=mgmt_reset`` and ``test=core_reset``

Four-slice derivative
---------------------

The plan of release 3.0, the four-slice top ``urr_top4``, was reviewed in two
steps. The first worked the derivative through the existing plan and found
D1 to D4. The derivative's sections of the specification were then given,
with the requirements and its limits alone, to a reviewer who had no part in
them, who found D5 to D9.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Sign-off's design file sets no parameter and its bench may not
       override one, so a sign-off of ``urr_top`` at four slices would build,
       simulate and prove eight.
     - serious
     - A one-file wrapper ``urr_top4`` with ``urr_top``'s ports instantiates
       ``urr_top`` at four slices and is the hand-off cell. The bench and the
       reference model take the slice count and the module under test from
       bench defines in the derivative's design file.
     - sign-off's design, bench and gatesim of ``urr_top4``; the register
       ``ID`` check (0x5552_0104)
   * - D2
     - At four slices each slice takes half an event per cycle, not a
       quarter. The top's drop analysis loaded each slice with the 23 mW of
       the eight-slice workload, of which about 19 mW is the SRAMs' assumed
       power and the rest about doubles, so the top's drop would be read too
       low and the slice's own 0.5% never checked at that load.
     - serious
     - The slice's power and drop are measured by a sign-off configuration
       of the released slice whose bench is the four-slice top, and that
       figure loads each slice in ``urr_top4``'s drop analysis.
     - sign-off's power and ir of the slice at the derivative's activity,
       and of ``urr_top4``
   * - D3
     - The eight-slice M5 strap pattern puts one strap pair of the
       derivative's only channel (x = 185.44 to 195.26 um) into the west
       slice's halo, so each channel rail is fed from its east end alone, up
       to 5.0 um from a via stack against 2.7 um in the eight-slice top.
       Scaled by the rail length, the top's drop of 2.0 would rise to about
       2.2%.
     - serious
     - The M5 offset is taken from the channel, so that one pair stands just
       outside each halo. Every channel rail is fed at both ends, at most
       2.70 um from a via stack. The grid stage reports each rail and stops
       on a rail fed from one end.
     - the grid stage's channel report; sign-off's ir of ``urr_top4``
   * - D4
     - The latency bench watches ``g_slice[7]`` alone, which does not exist
       at four slices, and a column stage missing from one slice would go
       unseen at eight.
     - moderate
     - The latency bench watches every slice, at eight and at four slices.
     - ``make latency`` at both slice counts
   * - D5
     - The first strap pair of the channel (x = 187.50 to 187.81 um) lies on
       the M5 tracks of four event data pins of each edge, so their wires
       cannot run straight down the channel on M5.
     - minor
     - None. The straps end at the core's edge, 2.1 um short of the pins, so
       no pin shape meets a strap, and the router takes those wires off the
       strap tracks, as it does for the same pins in the eight-slice top.
     - routed DRC of ``urr_top4``; sign-off's routing and drc
   * - D6
     - The clock-pin slew limit is stated at the typical corner, while a
       tree built only to that figure could exceed 60 ps at SS.
     - minor
     - The 60 ps limit is sign-off's clock check at the typical corner. The
       tree is built to 50 ps (55 ps at the sinks) at the slow corner, and
       the project's own slew check reads every clock pin at every corner and
       mode. The specification now says so.
     - ``make measure-top4`` (clock slew at each corner and mode)
   * - D7
     - The longest scan chain (3,019 flops) is 34% longer than an even split
       of all 18,020 core flops over eight ports would give (2,253), and the
       plan said that any split gives the same shift time.
     - minor
     - None in the design. The slice's two chains are joined into one port
       by the eight-slice top's RTL, which release 3.0 keeps, so each of
       chains 0 to 3 holds at least 3,018 flops. The sentence now says that
       no split of the top's own flops can shorten them.
     - the floorplan check's chain lengths; scan shift of ``urr_top4``
   * - D8
     - A snapshot request for a session from 512 to 1023 has no stated
       outcome at four slices. If the local index were cut to 7 bits,
       session 700 would read and clear session 188's counters.
     - moderate
     - The interface's status codes already refuse a session out of range
       (``REFUSED``, nothing changed). The derivative's section now
       states it, and the bench asks for such a snapshot beside traffic on the
       session with the same low bits.
     - the bench's errors test at four slices
   * - D9
     - The outline's terms were rounded, so the width read 358.88 in the
       specification, 358.89 in the limits and 358.884 in the pin plan, and
       the channel's row span (5.828 um) that sets the straps' 0.116 um of
       room could not be recomputed.
     - minor
     - The specification gives the exact terms: 22.896 um (53 steps of
       0.432 um) for the first column, 172.368 um (399 steps) for the column
       pitch, 162.54 um for the slice and 1.08 um, 358.884 um in all and
       63,881.4 um2, within the limit's 63,883 um2.
     - the floorplan stage's size report; sign-off's die area goal
