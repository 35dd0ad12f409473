# Mortar-MXU

Mortar-MXU is the BF16 outer-product matrix unit of one core of a 96-core
server processor. Each cycle of `mx_clk` it takes an eight-element BF16 column
of A and row of B and adds their 64 exact products into an 8x8 FP32
accumulator with stochastic rounding, then drains the result as rows, column
maxima and column sums. It is hardened on ASAP7 at 900 MHz (1.111 ns at SS,
0.63 V, 100 C) as a 4x4 array of one hardened tile, `mxu_tile`, and a control
strip along the west edge that carries every port.

![placed top](runs/mxu_placed.png)

The placed top (313.092 x 285.39 um): the strip on the west, sixteen tiles on
a 69.12 um pitch, the top's M8 and M9 straps over them.

## Targets and results

Figures come from commit 3d1be0d unless a row says otherwise. Placement
figures use estimated wires and an ideal clock.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock mx_clk | 1.111 ns at SS | tile placed WNS +47.9 ps, top placed WNS +230.8 ps | `make tile-place`, `make top-place` |
| throughput | at least 59.0 products a cycle | 60.87 | bench `test=workload`, sign-off bench |
| column-result latency | at most 30 cycles | 25 | every bench run |
| LANES_PER_TILE | 4 planned, 2 to 4 | 4; the 2-lane variant passes the bench at 30.43 (goal 29.44) | `make variant-2` |
| tile utilization | 56% | 55.2% placed | `make check-floorplan-tile` |
| channels | at most 10 um | 5.67 um | floorplan |
| outline | rectangle, tiles in 4x4, strip on the west | 313.092 x 285.39 um, all 541 ports on the west edge | `make check-floorplan-top` |
| SLVT share | at most 35% in tile and strip | tile 8.5% placed | placement report (own script not yet written) |
| skew | at most 100 ps | not measured (no clock tree yet) | |
| hold buffers | under 8% of cell area | not measured (no hold repair yet) | |
| static IR drop | 1.0% tile, 2.0% top | not measured | |
| M7 tracks | one in three free | held free by the floorplan script; not measured on a routed top | |
| neighbour nets | same track, channel + 4 um | not measured (no routed top) | |
| flat timing | setup SS, hold SS and FF | not run | |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass; the rest not run | `make check` |

## Status

Closed: the specification, interface manual, design review table and
integration notes (doc/); the bit-exact reference model with hand-worked cases;
the full-size RTL; the self-checking bench (eleven runs, both simulators);
constraints by mode; synthesis; floorplan, pins, power grid, scan swap and
stitch and placement of both levels at 1.111 ns with no negative setup slack;
the four-state reset check; continuous integration.

Open: clock trees, hold repair, routing, GDS and the hand-off views of both
levels; the full sign-off run; the project's own measurements (flat timing,
skew, SLVT and hold-buffer shares, M7 tracks, neighbour nets, clock slew); the
scan shift simulation; coverage; RTL freeze. Items that sign-off finds open
stand in signoff/pending.

## Build and test

The test command is

    make check

It runs the reference model cases, the unit benches, the four-state reset
check, `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the tile, the tile's flow through placement with
its equivalence check and floorplan rules, and `signoff run --early` on both
levels. It ends with a line `N passed, N failed`.

Other targets: `make synth-tile`, `tile-place`, `tile-views`, `synth-top`,
`top-place`, `bench`, `bench-poppy`, `variant-2`, `reset-x`, `pictures`.
Outputs go to `build/`.

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, the simulator, the equivalence checker), with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and the `signoff` command, which is the project's sign-off.

## Documents

- doc/specification.rst: function, pipeline, floorplan, clocking, power and budgets
- doc/interface.rst: ports, packets and what the ports show
- doc/design_review.rst: review findings and the test or run that covers each
- doc/integration.rst: notes for the core's integration
- runs/: the run table and a record of each run that decided something
