Static drop at both levels (grid-1)
===================================

Both levels failed sign-off's static drop on the layout of ``a649902``: the
slice by 0.011 points (0.511% against its 0.5% share) and the top at twice its
1.5% share. Both grids are now drawn from the current they carry. The
derivations are in the specification's section on power.

Slice
-----

The worst node was the clock buffer ``clkbuf_0__03907_`` at (16.8, 37.3 um),
in the short rows of the first regfile channel that the macros' halos cut to
5.9 um. With M5 straps every 5.4 um, each channel was crossed by exactly one
strap of each supply, and there the VSS strap stood 0.9 um from the west end
of the rows. Two clock leaf buffers 2 to 3 um east of it drew 37 uA through
that one M2 to M5 via stack. Of the 3.58 mV, 2.6 mV was lost along the rail
(M1 and M2 in parallel), 0.8 mV in the via stack and 0.16 mV in M5 and M6.
The scan enable's buffer tree draws almost nothing in the functional mode and
was not involved.

The M5 pitch is now a fifth of the regfile pair pitch (26.64 / 5 = 5.328 um),
with the straps 2.664 um either side of each channel's middle, so every
channel row has two via stacks of each supply within 0.4 um of its ends. The
grid script derives pitch and offset from the placed macros and stops if they
do not fit. A sixth of the pair pitch (4.44 um) gave 0.24% and 0.22% but left
506 tracks of global-route overflow and 5.0% hold buffers, so it was not kept.

.. list-table::
   :header-rows: 1

   * - urr_slice
     - VDD
     - VSS
     - worst place
   * - before (whole run, layout of a649902)
     - 0.32%
     - 0.511%
     - clock leaf buffers in the first channel
   * - after (whole run of the slice alone)
     - 0.209%
     - 0.200%
     - the descriptor SRAMs

Top
---

The check ties each slice's load to the middles of all eleven of the slice's
M6 supply pins, so 33 mA enters each slice at 11 points of 2.4 to 2.7 mA and
runs from there along the pins to the slice's middle. Summing I x R along the
path of highest current from the check's own current file to the middle of
slice 1 gave the reported 22.3 mV::

    M7, 11.6 um down from the M8 strap at y = 156.4 um    8.60 mV
    M8, beside the M9 crossing at x = 105.3 um            6.13 mV
    the slice's M6 pin, from the M7 landing to the load   6.52 mV
    vias V6, V7, V8                                       1.05 mV

Two thirds of the drop was lateral spreading in a sparse M7 and M8 mesh, and
most of the rest ran along the slice's own pin to where the load is drawn.
The grid now has:

* M7 as VDD/VSS pairs of 0.544 um straps, 0.072 um apart, every 10.773 um (a
  sixteenth of the column pitch), offset so that a pair lies over the middle
  of every slice. 87% of M7's tracks stay free for signals, as before.
* M8 straps of 1.6 um every 5.4 um for each supply, and M9 straps of 2.0 um
  every 6.25 um, which divides the 50 um bump pitch. M9's width stays at the
  kit's 2.0 um maximum: a 3.0 um try read 1.04% but breaks that rule, which
  neither the LEF nor the deck's coded check catches.
* Two M5 straps of each supply in the channel between columns 1 and 2, where
  the clock trunk's middle stands. With one strap there, the rails ran up to
  3.4 um to their only via stack, and that was the worst node (1.62% and
  2.18%) once the slices were fixed.

.. image:: images/urr_top_grid_slice_middle.png

The first layout run with the new M7, M8 and M9 read 1.62% (VDD) and 2.18%
(VSS) in the rails of the middle channel. The M5 change brought that down.
The worst node is now in the spine's rails under the clock trunk's middle
buffer, and moves with where the builder puts the biggest clock buffers
(7.27 mV and 8.76 mV on two layouts with the same grid).

.. list-table::
   :header-rows: 1

   * - urr_top
     - VDD
     - VSS
     - worst slice
     - global-route overflow
     - router markers
   * - before (whole run, layout of a649902)
     - 3.18%
     - 3.19%
     - 22.3 mV
     - 2 tracks
     - 0
   * - after, grid's own layout run
     - 1.25%
     - 1.07%
     - 3.3 mV
     - 2 tracks
     - 0

The grid and routing checks of sign-off passed on that layout (grid 7 of 7,
routing 5 of 5). Timing at the top moved with the new placement (the finish
stage's slow setup +3.9 to +18.0 ps on that run), which we read as the port
paths' small margin rather than the grid: taking M8 and M9 out of extraction
moved the worst path by 2 ps. The figures of the integrated layout and the
whole sign-off runs are in the release record.
