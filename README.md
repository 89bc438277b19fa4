# housefly-urr

housefly-urr is the session usage snapshot engine of an edge 5G user-plane
accelerator. It keeps the flow, rating-group and session usage counters of
1,024 PDU sessions in eight slices of 128 sessions, each with twelve 128x64
two-port SRAMs and two 64x28 descriptor SRAMs, accepts usage events on two
48-bit valid/ready streams, and sends snapshot records of one session at a
time on a 128-bit AXI4-Stream. It is built on ASAP7 with the core clock at
1.35 GHz (0.740 ns), in two levels: the hardened slice `urr_slice` and the
top `urr_top`.

![urr_top routed](runs/images/urr_top_routed.png)

## Targets and results

The layout figures come from commit `a649902` and the sign-off runs on its
layout with the configuration of commit `1f9a76d` (runs/route-1.rst). Nothing
is signed off yet: the slice fails one check (ir) and the top three (ir,
clocks, and levels, which follows the slice).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 0.740 ns at SS, 5% OCV, 20 ps setup uncertainty | sign-off setup +23.5 ps (slice), +5.7 ps (top) | route-4 |
| hold at FF, 8 ps uncertainty | closed | sign-off hold +8.7 ps (slice), +3.3 ps (top); flat -3.3 and -5.1 ps at three endpoints | route-4 |
| throughput | at least 1.98 events per cycle | 2.000 | bench, test=workload |
| event to charge, farthest slice | at most 11 cycles | 9 cycles | make latency |
| slice starting utilization | 62% | 61.9% at floorplan, 65.3% routed | route-4 |
| channels between slices | at most 12 um | 9.83 um | route-4 |
| clock insertion, skew (flat) | 650 ps; 60 ps in a slice, 120 ps across | 610 ps; 27 ps; 107 ps | route-4 |
| clock-pin slew at TT | 60 ps | slice passes, top 67.5 ps on 15 pins | route-4 |
| hold buffers, SLVT | under 7% of area; at most 35% | 3.3% and 13.1% (slice), 2.7% and 6.3% (top) | route-4 |
| static IR drop | 0.5% slice, 1.5% top | 0.511% slice, 3.18% top | route-4 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | route-4 |
| mutants caught | 85% (control 70%) | slice 86.7% (95%), top 100% (95%) | route-4 |
| cells | about 265,000 planned | 117,743 at synthesis (8 x 12,629 + 16,711) | syn-1 |

The die outlines are 162.54 x 61.29 um for the slice and 703.62 x 178.00 um
(125,244 um2) for the top. The specification's section on the floorplan
derives them.

## Status

Closed: the specification, interface and review table (doc/), the RTL of both
levels, the reference model and a ten-run self-checking testbench, two Murphi
protocol models (`make model`, outside CI), synthesis and its equivalence
proof, and at both levels the floorplan, power grid, scan swap and stitch,
placement, clock tree, routing with 0 router markers, GDS, the equivalence
proof of the routed netlist, the scan shift simulation of every chain, and the
own measurements of timing, clocks, utilization and cell shares. Both levels
have had a whole `signoff run` in both modes.

Open, as signoff/pending lists them: the top's static drop (3.18% against
1.5%, with the slices' 184 mW counted), the slice's drop (0.011 points over)
and 15 clock pins of the top over the typical-corner slew limit. Our own flat
timing of the top also misses hold at three endpoints (-3.3 and -5.1 ps),
where sign-off's timing with the slice's views passes.

RTL freeze: the RTL is frozen at commit `f5cd852`. From here an RTL change
needs a reason from a report, a review finding or a failing test.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off function checks (lock, design, bench, mutants) at both
levels beside the flow at full size to GDS, then the equivalence proof of each
routed netlist, the scan shift simulation, the floorplan and scan check, the
placed and routed slack checks and `signoff run --early` on each placed level,
and ends with `ci: N passed, N failed`. It takes about 10 minutes.

`make signoff`, outside CI, rebuilds both levels to GDS, runs a whole
`signoff run` at each level in turn (the top's takes about two hours, most of
it DRC) and then the own measurements: `make scan-shift`, `make reset-x`,
`make measure-slice` and `make measure-top`. Other targets: `make synth`,
`make place`, `make finish`, `make bench` (both simulators), `make latency`,
`make model`.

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
