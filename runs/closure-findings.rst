Other findings of the closure review (findings-1)
=================================================

Regfile pins on the M5 grid
---------------------------

The slice's routing needed a 24 nm M5 keep-out along every regfile pin edge
(1,300 router markers without it). Trial routes without the keep-out, 72 pin
edges over six layouts, showed two failing cases, each costing 260 to 420
markers at an edge: an M5 track 12 nm or less inside the pin edge, and an M3
(or M1, M2) track 11 nm or less inside it. The regfile pairs now stand on a
pitch of 26.64 um (a multiple of 144 nm, where the M3 and M5 tracks line up),
with every pin edge halfway between two M5 tracks and its M3 track 21 or 27
nm inside. The channels are 9.888 um, the die is unchanged, and the slice
routes with 0 markers and no keep-out. 57 of the slice's 187 signal pins moved
east by 0.1 to 1 um along the north edge, in the same order; the top reads
them from the new views. This rule comes from trial routes, not from the LEF.

The x constant in the top's equivalence reference
--------------------------------------------------

The reference of ``urr_top`` held six x constants, so the equivalence jobs
took ``golden_x: dont_care``. Each is the default input of a next-value
multiplexer that the reader builds for an if/else-if chain with no final else
(``u_formatter.count``, ``u_mailbox_core`` capture, ``u_mailbox_mgmt`` state),
and in every case the register's enable masks it: the multiplexer after it
keeps the old value whenever neither condition holds. The x is not in the RTL
text and cannot reach a register. Both levels now prove with ``golden_x:
free``, for the RTL and for the routed netlists (8 s and 33 s).

The slice's surviving mutants
-----------------------------

The slice's mutants check draws 30 mutants over all of ``urr_slice`` and 20
more in its control logic (seed as configured in ``signoff/urr_slice.toml``).
Until now only the top's testbench ran them, with the slice tested where it
stands in ``urr_top``. That left mutants 3, 14, 17 and 19 of the main draw and
94 of the control draw alive. We added a directed testbench at the slice's own
pins (``tests/urr_slice_tb.sv``, an extra bench of the slice's sign-off
configuration). It catches mutant 19. The other four change no function at any
port of the slice, and no test can catch them; ``make mutant-proofs`` proves
that (below).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect at the ports
     - result
   * - 3
     - SE of the write clock gate of lane 7 (flow table, copy B, flows 128 to
       255) inverted (``urr_clock_gate.sv:9``)
     - none. The gate is transparent in functional mode, so the macro's
       write clock runs every cycle, but the macro writes only while
       ``wen_in`` is high, and that is the gate's own enable. Only clock
       power and the macro's clock in scan shift change.
     - survives. 0 differences in 4 x 2,000,000 random operations
       against the unmodified slice; proved by ``make mutant-proofs``
   * - 14
     - bit 35 of the forwarded report word of lane 3 (session table, copy B,
       uplink) forced to zero (``urr_slice_lane.sv:132``)
     - none. On a session-table lane the forwarded word of a report is
       always zero, because the operation ahead on the same row and copy can
       only have been a report or a sweep row.
     - survives. Proved by ``make mutant-proofs`` (pdr, 34 s) over any
       input sequence from a zero start
   * - 17
     - bit 25 of the same word on lane 0 (session table, copy A, downlink)
       forced to zero (``urr_slice_lane.sv:132``)
     - none, by the same argument
     - survives. Proved by ``make mutant-proofs`` (pdr, 63 s)
   * - 19
     - table match of lane 3 (session table, copy B, uplink) stuck at 1
       (``urr_slice.sv:256``)
     - a flow or rating-group entry of a session whose live copy is A also
       reports and clears the session's copy-B uplink word
     - caught by the slice testbench, case ``flow_before_session``
   * - 94
     - table match of lane 5 (flow table, copy A, flows 128 to 255) stuck at
       1 in the merge term (``urr_slice.sv:260``)
     - none. The extra merge adds the report of lane 7, which is zero for
       any entry that is not a flow entry, so it writes the word back
       unchanged.
     - survives. 0 differences in 4 x 2,000,000 random operations, and
       in 2 x 300,000 with a new seed that include 8,971 extra merges;
       proved on a lane pair by ``make mutant-proofs``

Mutant 19 needs an order that the snapshot controller never issues, because
the controller always walks the session's entry first and that entry clears the
frozen copy. At the slice's pins we flip session 5, send one uplink event of
100 bytes (flow 30, rating group 10), flip again and then read and reset flow
9. By the interface's rules that entry reports flow 9 of the frozen copy, which
no event has charged, so the response must be zero. The mutated slice answers
``0x0000000064000001`` in bits 127:64 (100 bytes, one packet), and the session
entry that follows reads zero instead of that word::

    BENCH mismatch in flow_before_session, cycle 221: expected valid 1 tag 0 data 00000000000000000000000000000000, got valid 1 tag 0 data 00000000640000010000000000000000
    BENCH mismatch in flow_before_session, cycle 225: expected valid 1 tag 0 data 00000000640000010000000000000000, got valid 1 tag 0 data 00000000000000000000000000000000
    BENCH FAIL flow_before_session: 2 mismatches

For 14 and 17 the property was first checked with free read data in place of
the SRAMs, a latch model of the clock gate and ``scan_en`` held low, and the
same property on the rating-group lanes failed at step 279. The scripts of that
check were not kept, so it cannot be repeated. Mutants 3 and 94 were argued
and simulated: random runs compared every output pin of the mutated and the
unmodified slice in every cycle, over 2 to 4 sessions and 2 to 8 rows so that
neighbouring operations collide, with random entry fields and with the
controller's. The same comparison finds mutant 19 at cycle 209.

``make mutant-proofs`` (tests/mutant_proofs/, in CI and ``make signoff``) now
proves all four. Each proof is a miter of the unmodified slice and the mutated
copy from a zero start, with every input free, ``scan_en`` at 0, and both
copies reading the same free word from each macro while their recorded macro
accesses are compared too. Mutant 94 changes lane 5's accesses by design, so
it is proved on a pair of lanes, one with the extra merges, with one tracked
row kept exactly. Each kind of miter has a known-bad case that must fail::

    slice_3          proved          by signal correspondence                  1.3 s
    slice_14         proved          by pdr                                   34.1 s
    slice_17         proved          by pdr                                   63.2 s
    slice_19         counterexample  at cycle 132                              5.3 s
    lane_94          proved          by 12-cycle base case and induction      14.5 s
    lane_94_bad      counterexample  at cycle 3                                0.3 s

The proofs cover functional mode from a zero start only, and 94 rests on the
lane pair and on the argument for the lane's inputs written at the top of its
model, not on a miter of the whole slice. An exact model of both of lane 5's
macros in a whole-slice miter was still undecided after 740 s. The
equivalence checker of the flow does not serve here (tools/README.rst).

.. list-table:: Slice mutants check (``--only bench,coverage,mutants``, 4 jobs)
   :header-rows: 1

   * - figure
     - before
     - after
   * - main draw caught
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - control draw caught
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
   * - caught by the slice testbench alone
     -
     - 27 of 30 and 19 of 20

Note that an extra bench does not count at a release, where the figure stays at
26 of 30, exactly at the bar. The slice testbench runs 563 cycles and checks
126 responses and the all-zero response pins in every other cycle. It also
passes in the four-state simulator on the RTL, on the synthesized netlist and
on the routed netlist (``build/urr_slice/final/urr_slice.v``), each from an
unknown start, two random start states and all ones. The sign-off's bench
check does not list the extra bench among its items, so its pass on the
unmutated slice shows only in the mutants and coverage runs.


Top scan chains
---------------

The top's share of the core chains was capped at a tenth above an even
split, so chains 6 and 7 (at the east end) took 753 and 674 top flops against
1,124 for the others. With the cap at an even split all eight take 1,017 to
1,022. We built both on the drawn clock structure, from the same slice and
scripts:

.. list-table::
   :header-rows: 1

   * - top flops a chain
     - hold buffers, 5_eco
     - hold at the finish stage under sign-off's budgets (slow, fast)
   * - 1,124 to 674 (kept)
     - 2.2%
     - +17.0, +8.6 ps
   * - 1,017 to 1,022
     - 3.8%
     - -24.8, -26.2 ps

Even chains moved flops away from their nearest slice and split clock-gate
groups between chains, so hold repair added 1.6 points of cell area and still
left misses. We take a balance only where it costs no hold buffers,
so the chains stay as they are: the longest chain is 4,142 flops with its
slice, the shortest 3,692.

The flow's port margin
----------------------

See the clock record: with the drawn trunk both settings pass at sign-off,
and we keep 60 ps for its hold part.
