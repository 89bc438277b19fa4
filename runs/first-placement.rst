First placement (place-1 to place-3)
====================================

The slice is sized from its cell area at 62% utilization (every flop counted as
its scan twin) and the width of six facing macro pairs with 10 um channels:
160.38 x 56.97 um of core, a 162.54 x 61.29 um die. The top places eight slices
in four columns of mirrored pairs, 9.83 um apart, around a 27.27 um spine, with
a 20 um west region, in a 701.89 x 155.52 um die. Flops are swapped for scan
flops after the floorplan and stitched by location after a first placement.

Event ports (place-1 to place-2)
--------------------------------

With the event pins in the middle third of the north and south edges but above
and below the slices, the downlink data reached its ingress register through
about 460 ps of buffers routed round slice 2::

    dl_evt_data[20] -> u_dl_ingress.u_main_data.q[20]   slack -65.6 ps

The pins were moved to both ends of the channel between columns 1 and 2, still
inside the middle third, with the steering unit at the channel's foot. The
worst functional path then became the arbiter's grant decode into its 45-bit
operation mux, at +73.2 ps after the chains were balanced.

Scan ports in func mode (place-2 to place-3)
--------------------------------------------

place-2 failed only on paths from ``scan_in[k]`` to the first scan flop of
chain k and from each slice's last scan output to ``scan_out[k]``, up to
600 um of wire against the 370 ps that func mode gave them::

    all endpoints: worst slack -359.3 ps, tns -1298.5 ps
    functional endpoints: worst slack 73.2 ps

The scan flops' setup check on their scan input has no scan-enable condition,
so case analysis on ``scan_en`` does not remove it. In func mode ``scan_en`` is
0, so no register takes its scan input, and the equivalence proof of the
placed netlist with ``scan_en`` held low shows that ``scan_in`` reaches no
register. The func-mode SDC now gives these ports a written false path, and
shift mode times them at 10 ns. place-3 (the landing check's run) then met:

.. list-table::
   :header-rows: 1

   * - level
     - before (place-2)
     - after (place-3)
   * - urr_slice
     - +33.4 ps
     - +33.4 ps
   * - urr_top
     - -359.3 ps
     - +36.9 ps

The slice's worst path is the S3 select fanning out to 21 loads and the 40-bit
add as a chain of about eight full-adder cells; the read-only merge, which adds
the partner copy's word from a macro pair about 27 um away, follows at +38 ps.

What was not run: clock trees, hold analysis, routing and the slice's timing
views from a routed layout. The top's figures rest on a view of the placed
slice.

.. image:: images/urr_slice_placed.png
   :width: 600

.. image:: images/urr_top_placed.png
   :width: 600
