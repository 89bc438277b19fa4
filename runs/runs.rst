Runs
====

One line for each run that decided something. Times are at the slow corner
with 5% OCV and 20 ps setup uncertainty, before the clock tree (ideal clocks),
in func mode. Hold is not analysed before the clock tree. Area is standard-cell
area from the placer, macros excluded. The slice's timing view at the top is
taken from the placed slice and its SRAMs have a typical view only, so the
top's figures are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - syn-1
     - urr_slice
     - synthesis
     - +9 (estimate)
     -
     -
     -
     -
     - 12,629
     -
     - first synthesis
   * - syn-1
     - urr_top
     - synthesis
     - +0.5 (estimate)
     -
     -
     -
     -
     - 16,711
     -
     - first synthesis
   * - place-1
     - urr_top
     - placement
     - -65.6 (functional)
     -
     - not run
     -
     -
     -
     -
     - first placement
   * - place-2
     - urr_slice
     - placement
     - +33.4
     - 0
     - not run
     -
     -
     - 14,175 placed
     - 5,821
     - first placement
   * - place-2
     - urr_top
     - placement
     - -359.3 (+73.2 functional)
     - -1298.5
     - not run
     -
     -
     - 29,045 placed
     - 84,950 (with the slices)
     - first placement
   * - place-3
     - urr_top
     - placement
     - +36.9
     - 0
     - not run
     -
     -
     -
     - 84,913 (with the slices)
     - first placement

Every figure above comes from commit ``8c84435`` or its parents, except
place-3, which is the landing check's run on the commit that added it.
