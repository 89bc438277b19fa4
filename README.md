# housefly-urr

housefly-urr is the session usage snapshot engine of an edge 5G user-plane
accelerator. It keeps the flow, rating-group and session usage counters of
1,024 PDU sessions in eight slices of 128 sessions, each with twelve 128x64
two-port SRAMs and two 64x28 descriptor SRAMs, accepts usage events on two
48-bit valid/ready streams, and sends snapshot records of one session at a
time on a 128-bit AXI4-Stream. It is built on ASAP7 with the core clock at
1.35 GHz (0.740 ns), in two levels: the hardened slice `urr_slice` and the
top `urr_top`.

![urr_slice placed](runs/images/urr_slice_placed.png)

## Targets and results

Figures come from commit `8c84435` and the landing check's run on the commit
that added `make ci` (runs/runs.rst names each run). Nothing is signed off yet:
the design has been placed at both levels, but no clock tree, routing or whole
sign-off run exists.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 0.740 ns at SS, 5% OCV, 20 ps setup uncertainty | placed WNS +33.4 ps (slice), +36.9 ps (top), ideal clocks | place-2, place-3 |
| hold at FF, 8 ps uncertainty | closed | not run (no clock tree yet) | |
| throughput | at least 1.98 events per cycle | 2.000 | bench, test=workload |
| event to charge, farthest slice | at most 11 cycles | 9 cycles | make latency |
| slice starting utilization | 62% | 61.9% at floorplan, 63.7% placed | place-2 |
| channels between slices | at most 12 um | 9.83 um | place-2 |
| clock insertion, skew | 650 ps; 60 ps in a slice, 120 ps across | not run | |
| hold buffers, SLVT | under 7% of area; at most 35% of cells | hold not run; SLVT 12.0% (slice), 0.8% (top) at synthesis | syn-1 |
| static IR drop | 2% (0.5% slice, 1.5% top) | not run | |
| cells | about 265,000 planned | 117,743 (8 x 12,629 + 16,711) at synthesis | syn-1 |

## Status

Closed: the specification (doc/), the RTL of both levels, the reference model
and a ten-run self-checking testbench that passes in the sign-off bench check,
two Murphi protocol models (`make model`, outside CI), synthesis and its
equivalence proof at both levels, floorplan, power grid, scan swap and stitch
and placement at both levels, the equivalence proof of both placed netlists,
the floorplan and scan check, and `signoff run --early` on both placed levels.

Open: the slice's mutant bar is met with no margin (26 of 30),
clock trees, hold, routing, GDS, views of a routed slice, the whole
sign-off runs, flat timing and the clock arrival table. The die outline is
701.89 x 155.52 um, smaller than the plan's 710 x 178 um because the slice
synthesized to 12,629 cells rather than 30,000.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off function checks (lock, design, bench, mutants) at both
levels beside the flow at full size to placement, then the equivalence proof
of each placed netlist, the floorplan and scan check, the placed slack check
and `signoff run --early` on each placed level, and ends with
`ci: N passed, N failed`. Other targets: `make synth`, `make place`,
`make bench` (both simulators), `make latency`, `make reset-x`, `make model`.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Python 3, rumur for `make model`, and the four tools that
tools/README.rst names for synthesis, layout, simulation and equivalence.
Only SIGNOFF PASS signs a level off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, macros/ | the RTL and the SRAM models |
| tb/, tests/ | testbench, reference model, latency and reset checks |
| constraints/ | one SDC per level, both modes |
| flow/, tools/ | layout scripts; everything that names a tool |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, design review, constraints, integration |
| protocol/ | Murphi models |
| runs/ | the table of runs and their records |
