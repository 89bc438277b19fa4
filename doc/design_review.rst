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
