# Mortar-MXU

Mortar-MXU is the BF16 outer-product matrix unit of one core of a 96-core
server processor. Each cycle of `mx_clk` it takes an eight-element BF16 column
of A and row of B and adds their 64 exact products into an 8x8 FP32
accumulator with stochastic rounding, then drains the result as rows, column
maxima and column sums. It is hardened on ASAP7 at 900 MHz (1.111 ns at SS,
0.63 V, 100 C) as a 4x4 array of one hardened tile, `mxu_tile`, and a control
strip along the west edge that carries every port.

The current release is 1.2 (commit 4abc060), the power revision of release
1.1. One `make signoff` from a clean checkout of it gave SIGNOFF PASS at both
levels and passed every project check, and `signoff run --release` passed on
both levels (runs/release.rst). The block draws 95.93 mW at TT on the
workload run against release 1.1's 108.78 mW, and a tile 5.640 mW against
6.419 mW, at the same clock, outline, pins and function. The changes from
release 1.1 are clock gates on three register groups of the tile that load
in cycles where their value is not used, 64 tile registers that duplicated
the forward registers merged into them, clock trees of small buffers at both
levels, port buffers only where they serve, and hold repair with the HB
delay cells and an input hold budget derived from its cause
(runs/power_recovery.rst). Release 1.2's first run missed three project
checks, which were traced and fixed: the top's last hold repair now allows
for the L2 wires on the reserved M7 tracks, the block's Liberty views are
timed on sign-off's parasitics, and the hand-off constraints come one file
a corner (runs/release_1_2_checks.rst). Release 1.1's `st_error` change, an
ECO on release 1.0.1's routed top, is built from the RTL. Release 1.1's
database is rebuilt from its own commit, cbbe4d0, and release 1.0.1's from
5d59b97.

![routed top](runs/mxu_routed.png)

The routed top, 313.092 x 285.39 um: the strip on the west, sixteen tiles on
a 69.12 um pitch, the top's M8 and M9 straps over them. The routed tile is in
runs/mxu_tile_routed.png.

## Targets and results

The figures below are from release 1.2's final run (commit 4abc060). One
`make signoff` from a clean checkout of it, with an empty build folder and
the locked limits beside it, rebuilt both levels to GDS, gave SIGNOFF PASS on
the tile and the top and passed every project check; `signoff run --release`
then passed on both levels (runs/release.rst). The hand-off constraints'
comparison at every endpoint came after that commit (94ddf6c) and was run on
the release layouts. Release 1.1's figures stand beside them.

| target | limit | release 1.2 | release 1.1 | source |
| --- | --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | PASS, 28 checks; release bars pass | PASS | sign-off |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks, with the tile's run beneath it; release bars pass | PASS | sign-off |
| power, tile (TT, workload) | at most 5.85 mW | 5.640 mW | 6.419 mW | sign-off |
| power, block (TT, workload) | at most 99.0 mW | 95.93 mW (16 tiles 90.23, strip 5.70) | 108.78 mW (102.70, 6.08) | sign-off |
| clock mx_clk, tile | 1.111 ns at SS | setup +17.2 ps at SS, hold +9.2 ps at FF | +23.8, +6.4 | sign-off |
| clock mx_clk, top | 1.111 ns at SS | setup +34.9 ps at SS, hold +9.0 ps at FF | +89.3, +6.2 | sign-off |
| flat timing, tile-to-tile and tile-to-strip | setup at SS, hold at SS and FF | neighbour paths: setup +437.5 ps at SS, hold +15.3 ps at SS and +19.1 ps at FF; every path: setup +17.2 ps, hold +15.3 ps at SS and +9.0 ps at FF | neighbour hold +12.2 SS, +15.2 FF | `make measure-flat-timing` |
| flat timing, reserved M7 tracks filled (review case S1) | setup at SS, hold at SS and FF | setup +7.6 ps at SS, hold +13.8 ps at SS and +3.0 ps at FF, each after its clock movement | +17.5, +13.8, +4.3 | `make m7-filled` |
| tile views against flat timing | at most 10 ps optimistic, 40 ps pessimistic | at most 5.7 ps optimistic (SS, TT and FF); up to 31.8 ps pessimistic on the scan turn (allowed 40 ps) | +6.8, -32.8 | `make view-match` |
| block views against flat timing, every port | at most 10 ps optimistic, 15 ps pessimistic | +3.2 to -5.6 ps at SS, +2.0 to -3.1 at TT, +1.3 to -2.4 at FF | +7.9 to -9.7 at SS | `make block-view-match` |
| hand-off constraints against sign-off | worst slacks within 1 ps | 32 of 32 worst slacks within 0.05 ps; every endpoint within 0.01 ps (94ddf6c, on the release layouts) | 32 of 32 within 0.72 ps | `make handoff-sdc-check` |
| block LEF | outline, west pins, free reserved M7 tracks, M8 and M9 supply pins | every rule holds | same | `make check-block-lef` |
| L2 routing trial over the block's abstract | every reserved track routed on its track, no violation | 1,631 of 1,631, 0 violations | 1,631 of 1,631 | `make l2-trial` |
| throughput | at least 59.0 products a cycle | 60.87 | 60.87 | bench `test=workload` |
| column-result latency | at most 30 cycles | 25 | 25 | every bench run |
| skew, all tiles and the strip | at most 100 ps | 64.5 ps at SS, 31.6 ps at FF (12.1 ps in a tile, 4.4 ps between tile pins, strip 40.5 ps outside the array's arrivals) | 53.5 SS, 20.4 FF | `make measure-skew` |
| clock insertion delay | planned about 500 ps at SS | mean 405 ps at SS, 249 ps at FF | 375 SS, 242 FF | `make measure-skew` |
| hold buffers | under 8% of cell area | tile 5.43%, strip 7.57%, block 5.56% | 5.32%, 7.04%, 5.42% | `make measure-cells` |
| SLVT share | at most 35% in tile and strip | tile 2.3%, strip 0.3% | 3.5%, 0.2% | `make measure-cells` |
| static IR drop | 1.0% tile, 2.0% top (3% per rail) | tile 0.24%, top 0.85% (worst rail) | 0.30%, 0.97% | sign-off |
| tile utilization | 56% | 55.7% of the core at global placement (2,240.8 um2 of 4,025.9), 59.9% in the final layout | 55.5% | flow placement log |
| channels | at most 10 um | 5.67 um | 5.67 um | `make measure-outline` |
| outline | rectangle, tiles 4x4, strip on the west, fixed at freeze | 313.092 x 285.39 um (89,353 um2), tile 63.45 x 63.45 um, all 541 ports on the west edge | same | `make measure-outline`, sign-off goal |
| free M7 tracks | one in three | 0 shapes on reserved tracks | same | `make measure-m7` |
| neighbour nets | same track, at most channel + 4 um | all 4,648 pass, longest 5.75 um | all 4,648, longest 5.77 um | `make measure-neighbours` |
| LANES_PER_TILE | 4 planned, 2 to 4 | 4; the 2-lane variant passes the bench at 30.43 (goal 29.44) | same | `make variant-2` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% at both levels; top 29 of 30 and 19 of 20, tile 29 of 30 and 17 of 20 | 100%; top 29/30 and 20/20, tile 29/30 and 17/20 | sign-off |

Synthesis gives 14,810 cells a tile and 7,956 in the strip. The final layouts
hold 17,199 cells a tile and 13,605 at the top, with the clock trees, repair and
hold cells (release 1.1: 14,693 and 7,966; 17,418 and 12,923). The plan
estimated 28,000 a tile and 17,000 in the strip at four lanes a tile; four is
the largest legal value, so the planned size is corrected to these counts,
and the limits hold the cell counts to twice the synthesized ones.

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
testbench, which equal the locked ones; the power revision, with its
breakdown of both levels by unit and class, the fixes judged on the flow's
estimate before detailed routing, a one-reviewer design review of the
register and clock changes (doc/design_review.rst, P1 to P3) and both power
goals met; release 1.2, signed off by one `make signoff` from a clean
checkout with every project check passing and `signoff run --release` on
both levels, after the three checks that its first run missed were traced
and fixed (runs/power_recovery.rst, runs/release_1_2_checks.rst,
runs/release.rst).

Open and known limits:
- The top's last hold repair gives registers fed over M7 more hold
  uncertainty by the length of M7 on their inputs, a rule fitted to one
  path and not tuned: it took 1,336 hold cells, and the strip's hold cells
  now take 7.57% of its cell area against the limit of 8%. That repair also
  takes hold cells in RVT, which the flow's other steps bar (1,337 in the
  strip, against 161 in the first run); sign-off and the SLVT limit allow
  them.
- The hand-off constraints' comparison at every endpoint (94ddf6c) is newer
  than the release commit. It passed on the release layouts, where the
  release's own call of the check had passed in its older form, which
  compared worst slacks only and let a 20 ps change of the `op_ready` budget
  pass once `op_ready` no longer held the worst output slack.
- The bound on clock movement in review case S1 adds each pin's movement
  without credit for the clock path that launch and capture share, so it
  reads pessimistic there.
- Sign-off's DRC of the top runs on 186 of the die's 928 windows of 10 um, at
  a release too. The other windows are covered only by the router's own
  check of every wire, which is clean.
- Two mutants of the top's draw survive:
  - 2, in the column maximum of tile (0, 3): `fp32_key(x) >= fp32_key(y)`
    stuck at 0, which returns y for x. In a north-row tile the compare sees
    `column_in_q` and `pair_max_q`. The tile's north link is tied low, so in
    a cycle with `max_start` high `column_in` takes `pair_max`, and both
    registers load it at the same edge. `column_max_q` loads only on the
    maximum beat, the cycle after `max_start`, so whenever the result is kept
    the two inputs are one value and x and y give the same result (a NaN
    gives the canonical NaN either way). In rows 1 to 3 the first input is
    the maximum from the north, and mutants of the same compare are caught
    there.
  - 109, `e2_operand` stuck at 1 in `e2_operand && e2_last` in lane (0, 0)
    of tile (0, 0), which starts a merge on the last flag alone. The strip
    sets the last flag only on an operand (`head_last = head_operand &
    op_type[1]`), and the control word is cleared while reset is low, so
    `e2_last` without `e2_operand` arises only in the first cycles of a
    reset, when the operand flags are cleared and the beat fields are not.
    There `m2_merge_first` is held clear by the reset, and the operand
    selects that the term also drives are loaded again in every cycle and
    read only by a later operand or merge. Reset lasts at least 16 cycles,
    so the term is never seen.
- Four mutants of the tile's draw survive, each shown unreachable from the
  block's ports (release 1.1's draw had the same four as 26, 92, 105, 109):
  - 27, a constant bit of the lane adder's leading-zero count: it differs only
    when bits 42 to 1 of the sum are all zero. A zero sum takes the special
    branch, and a sum of exactly 1 cannot arise, since an odd sum needs an
    alignment of 18 or more, which leaves the larger operand at least 2^41
    (shown by a SAT proof on a scratch copy of the adder, not kept in the
    project).
  - 93, the reset of lane (0, 0)'s `m2_merge_first`: with it lost, the first
    edge of a reset can set the bit, which the second edge clears; its only
    effect is one extra load of first-stage registers that no later stage
    reads. Reset lasts at least 16 cycles.
  - 106, the running adder's output gate held open: the output register
    then loads in every cycle, but with the same value in every cycle where
    its valid bit is set, and `col_out` is read only in such cycles.
  - 111, `link_out_q` stuck at 1: the register has no reset and loads 1 at
    every edge, so it differs only before the first edge.
  Sign-off set one more aside (6, a clock gate's test enable stuck at 1) and
  proved three equivalent, among them `|sel_line[SEL_DELAY-2:0]` stuck at 1 in
  the new selection-line gate.
- The project's constraints take the port budgets from the sign-off
  command's `at_mean_arrival` by absolute path. The hand-off carries
  constraints that name the reference flip-flop instead and source nothing.
- Clock slew at every clock-tree pin is not measured by a script of the
  project, because no constraint limits clock slew; sign-off's clock slew
  check passes (37.9 ps at the top and 38.4 ps in the tile at TT, limit 60 ps).
- The lock check reads N/A in a checkout that has no locked folder beside it;
  the release checkout had it and passed.
- The tile's Liberty views are written from the layout tool's extraction,
  since the top is built from them before sign-off runs, and their
  differences from flat timing with sign-off's parasitics come mostly from
  the two extractions (at most 5.7 ps optimistic and 31.8 ps pessimistic). A
  weak driver on a pin makes that difference follow the pin's load, so the
  tile's output inverters have drive 3 (drive 1 read 10.3 ps optimistic, over
  the 10 ps margin, in a development build). The block's views are written
  from sign-off's parasitics.
- The bad-input runs of the project's checks ran on release 1.2's layouts.
  All caught their bad inputs except `handoff-sdc-tests` at the release
  commit, which caught it once the endpoint comparison was added (above).
- The power figures rest on a simulation without cell delays, so glitch
  power is not counted, by sign-off or by the flow's estimate.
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
the block's views from sign-off's parasitics, the project's own checks on
the final layouts (`measure`, `scan-shift`,
`reset-x-final`, `m7-filled`, `check-block-lef`, `view-match`,
`block-view-match`, `handoff-sdc-check`, `l2-trial`) and `make handoff`.
Each step's wall time and verdict lines go to
`build/signoff-steps/summary.txt`, and the call fails if any step fails.
`make handoff` fills `build/handoff` with both levels' GDS, LEF, Liberty at
SS, TT and FF, netlists, sign-off's parasitics by corner, the constraints of
each mode and corner (sourcing nothing), the flat timing reports and the filled-M7
report, with `MANIFEST.txt` naming the make target, commit and checking run
of each file and the release. Other targets: `synth-tile`, `tile-final`,
`tile-views`, `synth-top`, `top-final`, `block-views`, `bench`,
`bench-crosscheck`, `variant-2`, `reset-x`, `scan-shift`, `measure`,
`measure-tests`, `m7-filled-tests`, `check-block-lef-tests`,
`view-match-tests`, `block-view-match-tests`, `handoff-sdc-tests`,
`l2-trial-tests`, `st-error-mutants`, `tile-activity`,
`tile-power-estimate` (the flow's power estimate of a tile stage on the
workload's activity), `power-breakdown` (sign-off's power by class and unit),
`pictures`, `pictures-routed`.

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
