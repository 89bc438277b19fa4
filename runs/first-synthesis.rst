First synthesis (syn-1)
=======================

Both levels were synthesized at full size on the first complete RTL, with
eight slices, at the slow corner with LVT flops and a mix of LVT, RVT and SLVT
logic. Every clock gate is instantiated in the RTL, so that its test enable is
``scan_en``; none is inferred.

.. list-table:: Cell counts
   :header-rows: 1

   * - figure
     - urr_slice
     - urr_top (slices as boxes)
   * - cells
     - 12,629
     - 16,711
   * - flops
     - 3,018
     - 8,332
   * - clock gates
     - 69
     - 125
   * - SLVT share
     - 12.0%
     - 0.8%
   * - slack at 740 ps, synthesis estimate
     - +8.8 ps
     - +0.5 ps

The whole block comes to 8 x 12,629 + 16,711 = 117,743 cells, against the
plan's estimate of 265,000 (30,000 a slice and 25,000 on the spine). The slice
is smaller than planned because its twelve lanes share one operation path and
its forwarding keeps only the three newest results, so no cells were added to
reach the estimate. ``NUM_SLICES`` stays at 8, the value in its range of 4 to 8
that comes nearest to 265,000.

Both netlists were proved equal to their RTL. The top's first proof needed
don't-care reads because the formatter's read mux indexed past its last slot;
the mux now reads zero there.
