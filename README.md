# Mortar-MXU

Mortar-MXU is the BF16 outer-product matrix unit of one core of a 96-core
server processor. Each cycle of `mx_clk` it takes an eight-element BF16 column
of A and row of B and adds their 64 exact products into an 8x8 FP32
accumulator with stochastic rounding, then drains the result as rows, column
maxima and column sums. It is hardened on ASAP7 at 900 MHz (1.111 ns at SS,
0.63 V, 100 C) as a 4x4 array of one hardened tile, `mxu_tile`, and a control
strip along the west edge that carries every port.

Release 1.1 is commit cbbe4d0, signed off at every level. It changed one
behaviour of release 1.0.1: an operand marked first that is accepted while a
product is open also sets `st_error` (interface manual, section Status). It
was made as an ECO of four gates on release 1.0.1's routed top, and its
figures are in the table below and its record in runs/release.rst. That
change is now part of the RTL and the testbench, the ECO's scripts have left
the tree, and `make signoff` builds every level from the sources. Release
1.1's database is rebuilt from its own commit, cbbe4d0, and release 1.0.1's
from 5d59b97.

The work after release 1.1 takes power out at the same clock, outline and
function. The locked limits now hold power goals of at most 5.85 mW for the
tile and 99.0 mW for the block, against release 1.1's 6.419 mW and
108.78 mW. These goals are not met yet and stand in signoff/pending.

![routed top](runs/mxu_routed.png)

The routed top, 313.092 x 285.39 um: the strip on the west, sixteen tiles on
a 69.12 um pitch, the top's M8 and M9 straps over them. The routed tile is in
runs/mxu_tile_routed.png.

## Targets and results

The figures below are release 1.1's (commit cbbe4d0). One `make signoff`
from a clean checkout of it, with an empty build folder and the locked limits
beside it, rebuilt the tile and the released top to GDS, applied the ECO,
gave SIGNOFF PASS on the tile, the released top and the ECO, and passed every
project check on the ECO's layout; `signoff run --release` then passed on all
three (runs/release.rst). The block's figures are the ECO's layout, which was
handed over. They equal release 1.0.1's except where the table names the
released top's figure. The power rows are sign-off's figures of the same run,
held against the goals that the limits gained after it.

| target | limit | measured | source |
| --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | PASS, 28 checks; release bars pass | sign-off |
| sign-off, released top | SIGNOFF PASS | PASS, 30 checks, with the tile's run beneath it; release bars pass | sign-off |
| sign-off, release 1.1 ECO | SIGNOFF PASS | PASS, 31 checks, [frozen] holding: 4 cells added, 0 removed, 0 resized, 0 moved, 12 nets rerouted; release bars pass | sign-off |
| clock mx_clk, tile | 1.111 ns at SS | setup +23.8 ps at SS, hold +6.4 ps at FF | sign-off |
| clock mx_clk, top | 1.111 ns at SS | setup +89.3 ps at SS, hold +6.2 ps at FF (released top +6.1 ps) | sign-off |
| flat timing, tile-to-tile and tile-to-strip | setup at SS, hold at SS and FF | neighbour paths: setup +334.9 ps at SS, hold +12.2 ps at SS and +15.2 ps at FF; every path: setup +23.8 ps, hold +12.2 ps at SS and +6.4 ps at FF | `make measure-flat-timing` |
| flat timing, reserved M7 tracks filled (review case S1) | setup at SS, hold at SS and FF | after each path's own clock movement: setup +17.5 ps at SS, hold +13.8 ps at SS (released top +13.4 ps) and +4.3 ps at FF | `make m7-filled` |
| tile views against flat timing | at most 10 ps optimistic | at most 6.8 ps optimistic (SS, TT and FF); up to 32.8 ps pessimistic on the scan turn (allowed 40 ps); setup at TT and FF, compared since release 1.1 on the development build, at most +3.3 ps optimistic | `make view-match` |
| block views against flat timing, every port | at most 10 ps optimistic, 15 ps pessimistic | +7.9 to -9.7 ps at SS, +5.3 to -6.2 at TT, +4.1 to -4.5 at FF, both modes | `make block-view-match` |
| hand-off constraints against sign-off | worst slacks within 1 ps | 32 of 32 within 0.72 ps (both levels, both modes, SS and FF) | `make handoff-sdc-check` |
| block LEF | outline, west pins, free reserved M7 tracks, M8 and M9 supply pins | every rule holds | `make check-block-lef` |
| L2 routing trial over the block's abstract | every reserved track routed on its track, no violation | 1,631 of 1,631, 0 violations | `make l2-trial` |
| throughput | at least 59.0 products a cycle | 60.87 | bench `test=workload` |
| column-result latency | at most 30 cycles | 25 | every bench run |
| skew, all tiles and the strip | at most 100 ps | 53.5 ps at SS, 20.4 ps at FF (10.8 ps in a tile, 3.9 ps between tile pins, strip 31.5 ps outside the array's arrivals) | `make measure-skew` |
| clock insertion delay | planned about 500 ps at SS | mean 375 ps at SS, 242 ps at FF | `make measure-skew` |
| hold buffers | under 8% of cell area | tile 5.32%, strip 7.04%, block 5.42% | `make measure-cells` |
| SLVT share | at most 35% in tile and strip | tile 3.5%, strip 0.2% | `make measure-cells` |
| static IR drop | 1.0% tile, 2.0% top (3% per rail) | tile 0.30%, top 0.97% | sign-off |
| tile utilization | 56% | 55.5% of the core at placement (2,234 um2 of 4,025.9), 61.0% in the final layout | flow placement log, sign-off cell area |
| channels | at most 10 um | 5.67 um | `make measure-outline` |
| outline | rectangle, tiles 4x4, strip on the west, fixed at freeze | 313.092 x 285.39 um (89,353 um2), tile 63.45 x 63.45 um, all 541 ports on the west edge | `make measure-outline`, sign-off goal |
| free M7 tracks | one in three | 0 shapes on reserved tracks | `make measure-m7` |
| neighbour nets | same track, at most channel + 4 um | all 4,648 pass (the four east-margin scan turns included), longest 5.77 um | `make measure-neighbours` |
| LANES_PER_TILE | 4 planned, 2 to 4 | 4; the 2-lane variant passes the bench at 30.43 (goal 29.44) | `make variant-2` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% at both levels; top 29 of 30 and 20 of 20, tile 29 of 30 and 17 of 20 | sign-off |
| power, tile (TT, workload) | at most 5.85 mW | 6.419 mW, not met | sign-off |
| power, block (TT, workload) | at most 99.0 mW | 108.78 mW (16 tiles 102.70, strip 6.08), not met | sign-off |

Synthesis gives 14,693 cells a tile and 7,966 in the strip, 243,054 in the
block. The final layouts hold 17,418 cells a tile and 12,923 at the top, with
the clock trees, repair and hold cells. The plan estimated 28,000 a tile and
17,000 in the strip (465,000 in all) at four lanes a tile; four is the
largest legal value, so the planned size is corrected to these counts, and
the limits hold the cell counts to twice the synthesized ones.

## Release 1.1

Release 1.1 was an ECO on release 1.0.1's routed top: four gates beside the
`st_error` register, in the room of three decap cells, with every other cell
held in place, only the 12 nets whose pins changed rerouted and the tile
untouched. Its sign-off configuration held a [frozen] table against the
released DEF. Its run record is runs/eco_st_error.rst and its release run is
in runs/release.rst. Its netlist is given there as 7,974 cells, which counts
the 16 tile instances of the synthesized top, while sign-off's `synth_cells`
of 7,958 counts its standard cells alone.

| check | result | source |
| --- | --- | --- |
| sign-off of the ECO, same locked limits | SIGNOFF PASS, 31 checks, [frozen] holding; release bars pass | release 1.1 run |
| frozen ports, pins, pin order, outline, clock tree, placement | 4 cells added, 0 removed, 0 resized, 0 moved, 12 nets rerouted | sign-off's frozen check |
| setup at SS, hold at FF | +89.3 ps and +6.2 ps (released top +89.3 and +6.1) | sign-off |
| ECO netlist against the patched RTL | equivalent; fails against the frozen RTL at `st_error` | equivalence check |
| bench cases `test=first_while_open` (55 cases) | pass on the patched RTL, fail on the frozen RTL | bench |
| every project check on the ECO layout | all pass | release 1.1 run |

Sign-off's own draw of mutants did not mutate the new term, so three
hand-written mutants of it (tests/mutants) are caught by
`make st-error-mutants`, which CI runs.

## Status

Closed: specification, interface manual, review table and integration notes;
the bit-exact reference model; the full-size RTL, frozen at commit 3d1be0d;
the self-checking bench (eleven runs, both simulators, 100% coverage);
constraints by mode; synthesis, floorplan, pins, power grid, scan, clock
trees, routing and GDS of both levels; one `make signoff` from a clean
checkout with SIGNOFF PASS at both levels and every project script passing;
two builds of one commit shown identical, and the top's hold repair given a
stated margin (runs/top_repeat.rst); the east-margin scan turns held to the
neighbour-net rule; one tile LEF for the top and the hand-off; review case S1,
timing with every reserved M7 track filled (runs/m7_filled.rst); the block's
own LEF and Liberty, checked against the routed top and the tile's views
(runs/handoff_views.rst); hand-off constraints that source nothing and match
sign-off, the block's Liberty views checked at every port, the tile's TT view
compared, an L2 routing trial over the abstract, and every bad-input run
repeated on the release layouts (runs/handoff_checks.rst); release 1.1, the
`st_error` change as an ECO on the released top, with its own sign-off
configuration and [frozen] table, its bench cases and mutants, every project
check on its layout and its hand-off, signed off by one `make signoff` from a
clean checkout and `signoff run --release` on the tile, the released top and
the ECO (runs/release.rst); that change folded into the RTL and the
testbench, which equal the locked ones.

Open and known limits:
- The power goals (5.85 mW for the tile, 99.0 mW for the block) are not met
  by the current layouts, which are release 1.1's; both stand in
  signoff/pending with their figures.
- Sign-off's DRC of the top runs on 186 of the die's 928 windows of 10 um, at
  a release too. The other windows are covered only by the router's own
  check of every wire, which is clean.
- One mutant of the top's draw survives, in the column maximum of tile
  (0, 3): `fp32_key(x) >= fp32_key(y)` stuck at 0, which returns y for x. In
  a north-row tile the compare sees `column_in_q` and `pair_max_q`. The
  tile's north link is tied low, so in a cycle with `max_start` high
  `column_in` takes `pair_max`, and the gate that `max_start` opens loads
  `pair_max_q` from `pair_max` at the same edge. `column_max_q` loads only on
  the maximum beat, the cycle after `max_start`, so whenever the result is
  kept the two inputs are one value and x and y give the same result (a NaN
  gives the canonical NaN either way). This holds for all four north-row
  tiles in every cycle. In rows 1 to 3 the first input is the maximum from
  the north, and mutants of the same compare are caught there (draw 21,
  tile (1, 2)).
- Four mutants of the tile's draw survive, each shown unreachable from the
  block's ports:
  - 26, a constant bit of the lane adder's leading-zero count: it differs only
    when bits 42 to 1 of the sum are all zero. A zero sum takes the special
    branch, and a sum of exactly 1 cannot arise, since an odd sum needs an
    alignment of 18 or more, which leaves the larger operand at least 2^41
    (shown by a SAT proof on a scratch copy of the adder, not kept in the
    project).
  - 92, the reset of lane (0, 0)'s `m2_merge_first`: with it lost, the first
    edge of a reset can set the bit, which the second edge clears; its only
    effect is one extra load of first-stage registers that no later stage
    reads. Reset lasts at least 16 cycles.
  - 105, the running adder's output gate held open: the output register
    then loads in every cycle, but with the same value in every cycle where
    its valid bit is set, and `col_out` is read only in such cycles.
  - 109, `link_out_q` stuck at 1: the register has no reset and loads 1 at
    every edge, so it differs only before the first edge.
- The project's constraints take the port budgets from the sign-off
  command's `at_mean_arrival` by absolute path. The hand-off carries
  constraints that name the reference flip-flop instead and source nothing.
- Clock slew at every clock-tree pin is not measured by a script of the
  project, because no constraint limits clock slew; sign-off's clock slew
  check passes (32.6 ps at the top, limit 60 ps).
- The lock check reads N/A in a checkout that has no locked folder beside it;
  the release checkout had it and passed.
- The block's Liberty views are written from the layout tool's extraction.
  Against flat timing with sign-off's parasitics they read up to 7.9 ps
  optimistic and 9.7 ps pessimistic, most of it from the two extractions.
  The views' own session reports +2.1 ps of hold at FF because it reads no
  driving cell and picks its reference flip-flop before its parasitics. The
  Liberty arcs do not depend on that (runs/handoff_checks.rst).
- The L2 routing trial runs the router's global step without capacity
  limits, since every M7 column over the block is full, and routes no chip
  net beside the reserved tracks.
- Timing of shift mode in plain OpenSTA needs copies of the kit's sequential
  libraries without the clock gates' arc condition, which the checks make in
  the build folder.

## Build and test

The test command is

    make check

It runs the reference model cases, the unit benches, the four-state reset
check, `signoff run --only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench,coverage` on the tile, the hand-written mutants of
the `st_error` restart term, the tile's flow through placement with its
equivalence check and floorplan rules, and `signoff run --early` on the
placed tile and the synthesized top. It ends with a line
`N passed, N failed`.

`make signoff` runs scripts/full_signoff.sh: both levels to GDS with the
tile's and the block's views, the sign-off command on the tile and the top,
the project's own checks on the final layouts (`measure`, `scan-shift`,
`reset-x-final`, `m7-filled`, `check-block-lef`, `view-match`,
`block-view-match`, `handoff-sdc-check`, `l2-trial`) and `make handoff`.
Each step's wall time and verdict lines go to
`build/signoff-steps/summary.txt`, and the call fails if any step fails.
`make handoff` fills `build/handoff` with both levels' GDS, LEF, Liberty at
SS, TT and FF, netlists, sign-off's parasitics by corner, the constraints of
each mode (sourcing nothing), the flat timing reports and the filled-M7
report, with `MANIFEST.txt` naming the make target, commit and checking run
of each file and the release. Other targets: `synth-tile`, `tile-final`,
`tile-views`, `synth-top`, `top-final`, `block-views`, `bench`,
`bench-crosscheck`, `variant-2`, `reset-x`, `scan-shift`, `measure`,
`measure-tests`, `m7-filled-tests`, `check-block-lef-tests`,
`view-match-tests`, `block-view-match-tests`, `handoff-sdc-tests`,
`l2-trial-tests`, `st-error-mutants`, `pictures`, `pictures-routed`.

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
- runs/: the run table, a record of each run that decided something, and
  runs/signoff.csv, sign-off's main figures, written by `signoff run --record`
