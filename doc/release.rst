Release 1.0
===========

Release 1.0 of housefly-urr is the layout of commit ``e3d275a``. It was made
by run release-1, ``RELEASE=1 make signoff`` in a clone of that commit, which
applies sign-off's release bars to the whole run of each level. The clone was
made clean at ``1be146d``, where ``make signoff`` rebuilt both levels from the
RTL to GDS, and was brought forward to ``e3d275a``. The commits between them
change only the sign-off script, a check's pending key, the pending list and
the recorded figures (runs/signoff.csv, written by runs of their own with
``--record``, because a release cannot record), so make found nothing to
rebuild. runs/release-1.rst has the verdicts and report excerpts.

Verdicts
--------

Both levels are signed off under the release bars::

    SIGNOFF PASS urr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - urr_slice
     - urr_top
   * - setup, hold (worst corner and mode)
     - +22.8 ps, +9.0 ps
     - +28.0 ps, +3.4 ps
   * - static drop, VDD and VSS
     - 0.209%, 0.224% (limit 0.5%)
     - 1.03%, 0.95% (limit 1.5%)
   * - clock-pin slew at typical
     - 42.0 ps
     - 54.0 ps (limit 60)
   * - power at typical
     - 23.0 mW
     - 188.8 mW, the eight slices included
   * - mutants caught (control)
     - 26 of 30 (19 of 20)
     - 30 of 30 (19 of 20)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - die area
     - 9,962 um2
     - 125,244 um2

What is open
------------

Nothing that sign-off judges is open. The project's own checks in the same
run passed (scan shift of every chain, the four-state reset check, the
hand-off views, the pin order against the committed copy, the slice's own
measurements) except one item of ``make measure-top``, which stays in
signoff/pending:

* ``flat_setup``: flat timing of the routed top, every slice copy with its
  own parasitics, misses setup by 15.4 ps at two endpoints inside
  ``g_slice[0]`` (``g_lane[9].u_lane.s4_data[23]`` and ``[22]``, slow corner,
  func). The same path reads +17.1 ps in the other seven copies and in the
  slice alone, with equal loads, slews and parasitics, while four gates on it
  are 4 to 15 ps slower in copy 0. The cause is not found. Flat hold passes on
  every path at every corner and mode, worst +5.4 ps.

Also listed: ``urr_top_placed_slack``, the top's placement with ideal clocks
misses setup by 56.7 ps before the tree and repair.

What was not run
----------------

* sign-off's ``lock`` check has nothing to compare in a clone outside the
  project's own checkout (N/A). ``signoff lock`` passed in the project's
  checkout on the same limits.
* The slice's directed bench is an extra bench, which a release does not
  count, so the slice's mutant figure at release is that of the top's bench
  alone (26 of 30).
* The SRAMs are stand-ins with a typical timing view and no layout, so every
  path through them, their power and the drop are estimates, and DRC and LVS
  stop at their outlines.
* No silicon, no post-layout gate-level simulation with back-annotated delays
  and no IR drop analysis with switching activity (dynamic drop) were run.

After release 1.0
-----------------

The ``flat_setup`` item is closed on the same layout. The flat timing now
times each input of a gate on its own, as sign-off does, and reads +17.3 ps of
setup where the layout tool's joint-input term had given -15.4 ps in slice
copy 0 alone (runs/closure-hold.rst). ``make signoff`` from a fresh clone of
``cbfd226`` then passed every step (signoff-2, runs/signoff-2.rst). The
slice's four surviving mutants are proved to change no output by ``make
mutant-proofs``.
