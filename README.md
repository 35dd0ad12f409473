# Mortar-MXU

Mortar-MXU is the BF16 outer-product matrix unit of one core of a 96-core
server processor. Each cycle of `mx_clk` it takes an eight-element BF16 column
of A and row of B and adds their 64 exact products into an 8x8 FP32
accumulator with stochastic rounding, then drains the result as rows, column
maxima and column sums. It is hardened on ASAP7 at 900 MHz (1.111 ns at SS,
0.63 V, 100 C) as a 4x4 array of one hardened tile, `mxu_tile`, and a control
strip along the west edge that carries every port.

![routed top](runs/mxu_routed.png)

The routed top, 313.092 x 285.39 um: the strip on the west, sixteen tiles on
a 69.12 um pitch, the top's M8 and M9 straps over them.

## Targets and results

Both levels sign off: `signoff run` gives SIGNOFF PASS on `mxu_tile` and on
`mxu`. The figures below come from the layouts built at commit
75cb21b, from `signoff run` (sign-off) and `make measure` (own
scripts).

| target | limit | measured | source |
| --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | PASS, 26 checks | sign-off |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks, with the tile's run beneath it | sign-off |
| clock mx_clk, tile | 1.111 ns at SS | setup +38.1 ps at SS, hold +9.2 ps at FF | sign-off |
| clock mx_clk, top | 1.111 ns at SS | setup +98.4 ps at SS, hold +1.8 ps at FF | sign-off |
| flat timing, tile-to-tile and tile-to-strip | setup at SS, hold at SS and FF | neighbour paths: setup +383.0 ps at SS, hold +24.9 ps at SS and +18.6 ps at FF; every path: setup +38.1 ps, hold +4.2 ps at FF | `make measure-flat-timing` |
| throughput | at least 59.0 products a cycle | 60.87 | bench `test=workload` |
| column-result latency | at most 30 cycles | 25 | every bench run |
| skew, all tiles and the strip | at most 100 ps | 39.2 ps at SS, 23.8 ps at FF (10.0 ps in a tile, 3.9 ps between tile pins) | `make measure-skew` |
| clock insertion delay | planned about 500 ps at SS | mean 371 ps at SS, 238 ps at FF | `make measure-skew` |
| hold buffers | under 8% of cell area | tile 5.28%, strip 6.43%, block 5.34% | `make measure-cells` |
| SLVT share | at most 35% in tile and strip | tile 4.4%, strip 0.1% | `make measure-cells` |
| static IR drop | 1.0% tile, 2.0% top (3% per rail) | tile 0.28%, top 0.96% | sign-off |
| tile utilization | 56% | 55.2% of the core at placement, 61.9% after the tree and repair | floorplan rules, sign-off |
| channels | at most 10 um | 5.67 um | `make measure-outline` |
| outline | rectangle, tiles 4x4, strip on the west | 313.092 x 285.39 um, all 541 ports on the west edge | `make measure-outline` |
| free M7 tracks | one in three | 0 shapes on reserved tracks | `make measure-m7` |
| neighbour nets | same track, at most channel + 4 um | all 4,644 pass, longest 5.77 um | `make measure-neighbours` |
| LANES_PER_TILE | 4 planned, 2 to 4 | 4; the 2-lane variant passes the bench at 30.43 (goal 29.44) | `make variant-2` |
| coverage, mutants | 90% lines and branches; mutant bars | 100% and 100%; 29 of 30 and 20 of 20 | sign-off |

The block holds 243,005 cells in all levels (16 tiles of 14,690 logic
cells and the top's 7,965). The plan estimated 465,000; four lanes a tile is
the larger legal value, so the count is the nearest the design allows.

## Status

Closed: specification, interface manual, review table and integration notes;
the bit-exact reference model; the full-size RTL, frozen at commit 3d1be0d;
the self-checking bench (eleven runs, both simulators, 100% coverage);
constraints by mode; synthesis, floorplan, pins, power grid, scan, clock
trees, routing and GDS of both levels; sign-off of both levels; the
project's own measurements (flat timing, skew and insertion, cell shares, M7
tracks, neighbour nets, outline); the four-state reset check; the scan shift
simulation through all six chains of the final netlists.

Open:
- Timing with every reserved M7 track filled by a switching wire (review case
  S1) is not built. The M7 check shows that no clock wire uses M7.
- The scan turns at the east margin (about 62 um along a tile's east edge)
  are not held to the neighbour-net length rule, which they cannot meet.
- One mutant survives in the column maximum of a north-row tile, where both
  compare inputs are the same value and no input can show it.
- `make signoff` has not yet been run end to end from a clean checkout in one
  call. The signed-off layouts were built with the same targets, stage by
  stage, and the sign-off runs and measurements above were made on them.
- The top's hold margin is thin (+1.8 ps at FF), and the strip's clock offset
  against the array moved between 21 and 34 ps at SS from one build to the
  next.
- Clock slew at every clock-tree pin is not measured by a script of the
  project, because no constraint limits clock slew; sign-off's clock slew
  check passes (35 ps at the top).

## Build and test

The test command is

    make check

It runs the reference model cases, the unit benches, the four-state reset
check, `signoff run --only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench,coverage` on the tile, the tile's flow through
placement with its equivalence check and floorplan rules, and
`signoff run --early` on the placed tile and the synthesized top. It ends with
a line `N passed, N failed`.

`make signoff` builds both levels to GDS with the hand-off views
(`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC in
`build/handoff`), runs the sign-off command on the tile and then the top, and
runs the project's own measurements, the scan shift simulation and the reset
check on the final netlists. Other targets: `synth-tile`, `tile-final`,
`tile-views`, `synth-top`, `top-final`, `bench`, `bench-crosscheck`, `variant-2`,
`reset-x`, `scan-shift`, `measure`, `pictures`.

The project needs the installed tools listed in
[tools/README.rst](tools/README.rst) (synthesis, place and route, the
simulator and the equivalence checker), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, and the `signoff`
command, which is the project's sign-off.

## Documents

- doc/specification.rst: function, pipeline, floorplan, clocking, power, budgets and RTL freeze
- doc/interface.rst: ports, packets and what the ports show
- doc/design_review.rst: review findings and the test or run that covers each
- doc/integration.rst: notes for the core's integration
- runs/: the run table, a record of each run that decided something, and runs/signoff.csv
