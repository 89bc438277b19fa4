Runs
====

One line for each run that decided something. Times are at the slow corner
with 5% OCV and 20 ps setup uncertainty, in func mode, with ideal clocks up to
placement and propagated clocks after the clock tree. Hold is at the fast
corner, and only after the clock tree. Route runs give the layout flow's own
figures on extracted wires, and route-4 also sign-off's. Area is standard-cell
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

   * - route-1
     - urr_top
     - global route
     - -108.5 (on detours)
     - -3262
     - -3.8
     - 119,248 tracks
     -
     -
     - 5,542
     - first route
   * - route-2
     - urr_top
     - GDS
     - +2.0
     - 0
     - +6.1
     - 1 track
     - 0
     - 25,415
     - 4,736
     - first route
   * - route-4
     - urr_slice
     - GDS, whole sign-off
     - +23.5 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 93 tracks
     - 0
     - 15,462
     - 2,359
     - first route
   * - route-4
     - urr_top
     - GDS, whole sign-off
     - +5.7 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 2 tracks
     - 0
     - 26,323
     - 4,865
     - first route
   * - release-1
     - urr_slice
     - GDS, release sign-off
     - +22.8 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 192 tracks (first global route)
     - 0
     - 16,012
     - 2,414
     - closure classes, release 1.0
   * - release-1
     - urr_top
     - GDS, release sign-off
     - +28.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 2 tracks
     - 0
     - 25,985
     - 5,015
     - closure classes, release 1.0
   * - signoff-2
     - urr_slice
     - GDS, sign-off from a fresh clone
     - +22.8 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 192 tracks (first global route)
     - 0
     - 16,012
     - 2,414
     - full sign-off, every own check passing
   * - signoff-2
     - urr_top
     - GDS, sign-off from a fresh clone
     - +28.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 2 tracks
     - 0
     - 25,985
     - 5,015
     - full sign-off, every own check passing
   * - eco-1
     - urr_top_eco1
     - GDS, ECO of 1.1 on the routed 1.0 top
     - +26.8 (flow), +30.9 (sign-off)
     - 0
     - +5.4 (flow), +3.4 (sign-off)
     - held-wire route of 261 nets
     - 0
     - 26,106
     - 5,029
     - ECO stage, release 1.1
   * - signoff-3
     - urr_slice
     - GDS, sign-off from a fresh clone
     - +22.8 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 192 tracks (first global route)
     - 0
     - 16,012
     - 2,414
     - full sign-off of 1.0 and 1.1
   * - signoff-3
     - urr_top
     - GDS, sign-off from a fresh clone
     - +28.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 2 tracks
     - 0
     - 25,985
     - 5,015
     - full sign-off of 1.0 and 1.1
   * - signoff-3
     - urr_top_eco1
     - GDS, sign-off from a fresh clone
     - +30.9 (sign-off)
     - 0
     - +3.4 (sign-off)
     - held-wire route of 261 nets
     - 0
     - 26,106
     - 5,029
     - full sign-off of 1.0 and 1.1
   * - layout-2a
     - urr_top
     - GDS, 2.0 RTL without spares, west region 21 um
     - +32.1 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 1 track
     - 0
     - 26,373
     - 5,117
     - release 2.0 trials, port skew 33.5 ps
   * - layout-2b
     - urr_top
     - GDS, spares before the timed placement, west region 21 um
     - +17.1 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 1 track
     - 0
     - 26,658
     - 5,182
     - release 2.0 trials
   * - signoff-4
     - urr_slice
     - GDS, whole sign-off run from a fresh clone
     - +28.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 192 tracks (first global route)
     - 0
     - 16,582
     - 2,464
     - release 2.0
   * - signoff-4
     - urr_top
     - GDS, whole sign-off run
     - -10.1 (sign-off)
     - -154 (sign-off)
     - +10.6 (sign-off)
     - 3 tracks
     - 0
     - 26,950
     - 5,190
     - release 2.0, top not closed
   * - layout-2d
     - urr_top
     - GDS, input-capture port registers 10 ps past the mean
     - +3.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 4 tracks
     - 0
     - 27,109
     - 5,246
     - release 2.0 trials, port skew 44.9 ps over its limit
   * - layout-2e
     - urr_top
     - GDS, kept head slot, pins from the pin plan
     - +29.5 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 2 tracks
     - 0
     - 28,022
     - 5,230
     - release 2.0 trials, port skew 41.2 ps over its limit
   * - signoff-5
     - urr_slice
     - GDS, whole sign-off run from a fresh clone
     - +28.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 192 tracks (first global route)
     - 0
     - 16,582
     - 2,464
     - release 2.0
   * - signoff-5
     - urr_top
     - GDS, whole sign-off run from a fresh clone
     - +39.8 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 4 tracks
     - 0
     - 27,398
     - 5,160
     - release 2.0
   * - eco-2
     - urr_top
     - metal-only ECO on the spares, routed
     - +26.9 (flow)
     - 0
     - +12.1 (flow)
     -
     - 0
     - 27,398
     - 5,160
     - release 2.1
   * - signoff-6
     - urr_top_eco2
     - GDS, whole sign-off run under the release bars from a fresh clone
     - +39.8 (sign-off)
     - 0
     - +7.5 (sign-off)
     -
     - 0
     - 27,398
     - 5,160
     - release 2.1
   * - top4-1a
     - urr_top4
     - detailed route
     - -21.5
     - -533.1
     - -11.0
     - 5 tracks
     - 0
     - 18,667
     - 3,603
     - first layout of the derivative, one leaf of 5,627 registers
   * - top4-1b
     - urr_top4
     - GDS
     - +26.0
     - 0
     - +12.1
     - 1 track
     - 0
     - 18,096
     - 3,657
     - leaves split; port skew and slice hold budget missed
   * - top4-1c
     - urr_top4
     - GDS, sign-off slack, clocks, power and ir
     - +53.2 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 6 tracks
     - 0
     - 18,539
     - 3,614
     - slice clock pins delayed; drop 0.756% / 0.647%
   * - top4-1d
     - urr_top4
     - GDS
     - +58.6
     - 0
     - +12.0
     - 0
     - 0
     - 18,353
     - 3,649
     - leaf buffers in their loads' regions
   * - signoff-8
     - urr_top4
     - GDS, whole sign-off from a fresh clone
     - +56.4 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0
     - 18,353
     - 3,649
     - top4-1d signed off but for the own hold goal (+5 ps)
   * - top4-1e
     - urr_top4
     - GDS, sign-off slack and clocks
     - +56.4 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 18,932
     - 3,693
     - hold stage on the routed database
   * - reset-1a
     - urr_top
     - clock tree (stopped)
     - -154.4
     - -4,104.7
     - +5.8
     - 
     - 
     - 25,652
     - 5,037
     - resets assert at once; release path across the strip in one cycle
   * - reset-1b
     - urr_top
     - GDS
     - +29.0
     - 0
     - +12.0
     - 0
     - 0
     - 27,029
     - 5,118
     - release path four cycles (proved); flat fall into slice 6 -43.0
   * - reset-1c
     - urr_top
     - GDS
     - +33.8
     - 0
     - +12.1
     - 0
     - 0
     - 27,051
     - 5,164
     - flow bound at slice pins; slices' output hold budget broken
   * - reset-1d
     - urr_top
     - GDS
     - -22.2
     - -819.0
     - +12.0
     - 0
     - 0
     - 27,349
     - 5,149
     - slices' pipelines ungated; shift round cost func setup
   * - reset-1e
     - urr_top
     - GDS
     - +27.0
     - 0
     - +12.0
     - 0
     - 0
     - 27,352
     - 5,149
     - last func round after the shift round (release 2.2)
   * - top4-2
     - urr_top4
     - GDS
     - +45.2
     - 0
     - +20.0
     - 0
     - 0
     - 19,694
     - 3,723
     - the same RTL and scripts at four slices
   * - top4-3
     - urr_top4
     - GDS
     - +22.0
     - 0
     - +20.0
     - 0
     - 0
     - 19,738
     - 3,733
     - port registers judged at both corners (release 3.0)
   * - signoff-9
     - urr_top
     - GDS, whole sign-off from a fresh clone
     - +25.3 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 27,352
     - 5,149
     - reset-1e signed off
   * - signoff-9
     - urr_top4
     - GDS, whole sign-off from a fresh clone
     - +22.2 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 0
     - 0
     - 19,738
     - 3,733
     - top4-3 signed off (its own run at ``f424346``)
   * - resp-1
     - urr_top
     - GDS
     - +25.5
     - 0
     - +12.0
     - 0
     - 0
     - 26,640
     - 5,151
     - response capture leaves (release 2.2)
   * - top4-4a
     - urr_top4
     - GDS
     - +72.5
     - 0
     - +18.0
     - 0
     - 0
     - 19,760
     - 3,736
     - the same at four slices; mgmt_rst_n's port buffer taken out
   * - top4-4
     - urr_top4
     - GDS
     - +78.0
     - 0
     - +19.6
     - 0
     - 0
     - 19,630
     - 3,725
     - input port buffers restored (release 3.0)
   * - signoff-10
     - urr_top
     - GDS, whole sign-off from a fresh clone
     - +28.6 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 26,640
     - 5,151
     - resp-1 signed off
   * - signoff-10
     - urr_top4
     - GDS, whole sign-off from a fresh clone
     - +81.5 (sign-off)
     - 0
     - +16.4 (sign-off)
     - 0
     - 0
     - 19,630
     - 3,725
     - top4-4 signed off
Every figure up to place-3 comes from commit ``8c84435`` or its parents,
except place-3, which is the landing check's run on the commit that added it.
route-1 and route-2 come from the layout scripts of commits ``f625bd1`` and
``85a970e``, route-4 from the layout of ``a649902`` and the sign-off
configuration of ``1f9a76d``. release-1 comes from commit ``e3d275a``
(runs/release-1.rst), and the closure records grid-1, clock-1, hold-1 and
findings-1 from the runs that led to it. signoff-2 is ``make signoff`` in a
fresh clone of ``cbfd226`` (runs/signoff-2.rst), with the same layout as
release-1. eco-1 is the ECO stage of commit ``f53f399`` (runs/eco-1.rst), and signoff-3 is
``make signoff`` in a fresh clone of ``c2a8f9a`` (runs/signoff-3.rst), whose
1.0 figures equal those of signoff-2.

layout-2a, layout-2b and layout-2d are layouts of the 2.0 RTL made while
the top was closed, each judged by sign-off's slack and clocks checks alone
(runs/signoff-4.rst). signoff-4 is ``make signoff`` in a fresh clone of
``f282830`` for the slice, whose layout did not change after that commit, and
the same clone at ``b9180df`` for the top, whose whole run and our own checks
followed the steps of ``scripts/signoff.sh`` (runs/signoff-4.rst).

layout-2e is the first layout of the formatter's kept head slot, judged by
sign-off's slack and clocks checks alone (runs/signoff-5.rst). signoff-5 is
``make signoff`` in a fresh clone of ``ee7af05`` (runs/signoff-5.rst); its
top is layout-2f, made the same in the working tree before the run.

eco-2 is the metal-only ECO stage on layout-2f, and signoff-6 is ``make
signoff RELEASE=1`` in a fresh clone of ``129738e``, which rebuilt 2.0's
base with signoff-5's DEF digest, made the ECO and ran sign-off on the slice
and the ECO'd top (runs/eco-2.rst). The slice's figures in signoff-6 are
those of signoff-5.

top4-1a to top4-1d are layouts of the four-slice derivative made in the
working tree by ``make finish-top4``, each with the flow's own figures
(runs/top4-1.rst); top4-1c was also judged by sign-off's slack, clocks, power
and ir checks. signoff-8 is ``make signoff`` in a fresh clone of
``c636a9a``, which rebuilt the slice, the 2.0 top and the 2.1 ECO with their
digests, built top4-1d again (DEF digest ``25e5f060``) and ran sign-off on the
slice and ``urr_top4``; the slice's figures in it are those of signoff-5.
top4-1e is top4-1d with the hold stage, made in the working tree at
``bc9a91d`` and judged by sign-off's slack, clocks, electrical, placement and
routing checks alone (runs/top4-1.rst).

reset-1a to reset-1e are layouts of the eight-slice top with the reset mend,
and top4-2 the four-slice derivative's, made in the working tree by ``make
finish-top`` and ``make finish-top4`` with each one's flow figures
(runs/reset-1.rst); reset-1b was also judged by our flat timing and clock
table. reset-1e and top4-2 come from commit ``d8fbfc3``. top4-3 is top4-2 with the
port registers judged at both corners, from commit ``f424346``. signoff-9 is
``make signoff`` in a fresh clone of ``d8fbfc3``, which rebuilt the slice
with its released digest, reset-1e and top4-2 (DEF digests ``9da16185`` and
``6dc2df1b``) and signed off the slice and the eight-slice top; its run of
top4-2 failed the fast corner's port skew by 0.18 ps and was stopped. In the
same clone at ``f424346`` top4-3 was built again (``f2d30c98``), signed off
with a whole run of its own and given our own checks (runs/reset-1.rst). The
slice's figures in signoff-9 equal signoff-5's.

resp-1, top4-4a and top4-4 are layouts of both tops with the response
capture leaves, made in the working tree by ``make finish-top`` and ``make
finish-top4`` (runs/resp-1.rst): resp-1 and top4-4a at ``e911601``, top4-4
at ``22c09dc``, which leaves resp-1 as it was. top4-4a was judged by our flat
measurements and by sign-off's timing group alone. signoff-10 is ``make
signoff`` in a fresh clone of ``22c09dc``, which rebuilt the slice with its
released digest, resp-1 and top4-4 (DEF digests ``f1569358`` and
``7998244e``) and signed off all three levels, with every own check passing
(runs/resp-1.rst). The slice's figures in signoff-10 equal signoff-5's.
