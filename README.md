# Mortar-MXU

Mortar-MXU is the BF16 outer-product matrix unit of one core of a 96-core
server processor. Each cycle of `mx_clk` it takes an eight-element BF16 column
of A and row of B and adds their 64 exact products into an 8x8 FP32
accumulator with stochastic rounding, then drains the result as rows, column
maxima and column sums. It is hardened on ASAP7 at 1.0 GHz (1.000 ns at SS,
0.63 V, 100 C) as a 4x4 array of one hardened tile, `mxu_tile`, and a control
strip along the west edge that carries every port.

The current release is 1.6 (commit 5b5cba8). It is release 1.4's block
with two changes in the strip's logic. An operand not marked first
(`op_type` 000 or 010) that is taken while no product is open also sets
`st_error`, and a mode packet is consumed at the edge that takes it, so it
holds no place in the input buffer and never delays a later beat
(doc/interface.rst, Status and Timing at the ports; runs/mode_packets.rst).
The tile equals a build of release 1.4 (b8514bc) byte for byte, but for the
time stamps in its GDS. The top is synthesized and laid out again from the
new RTL with the same outline, pins, pin order, layers, reserved M7 tracks,
clock, port budgets and targets. A clean clone of a110e4e, with an empty
build folder and the locked limits beside it, ran `make signoff` once with
every step passing and SIGNOFF PASS at both levels, and
`signoff run --release` passed on both levels. 5b5cba8 adds the runs/signoff.csv that
this run recorded and the documents, and differs from a110e4e otherwise
only in checks and targets that no layout or sign-off reads
(runs/release.rst). The commits after it change documents only.

Release 1.5 was release 1.4 with the same `st_error` cause made in metal
alone from strip spare cells. It was signed off and not released. Its
patches, scripts and sign-off configuration (`eco/`, `flow/metal/`,
`mk/metal_*.mk`, `tools/metal.mk`, `signoff/mxu_metal.toml`,
`scripts/metal_design.py`, `scripts/metal_picture.tcl`, `tests/metal/`)
are outside the build and CI and run at commit 48b0770
(runs/metal_change.rst). Release 1.4 (b8514bc), release 1.3 (502578f),
release 1.2 (4abc060, 900 MHz), release 1.1 (cbbe4d0) and release 1.0.1
(5d59b97) are rebuilt from their own commits by `make signoff` there.

![routed top](runs/mxu_routed.png)

The routed top, 313.092 x 285.39 um: the strip on the west, sixteen tiles on
a 69.12 um pitch, the top's M8 and M9 straps over them. The routed tile is in
runs/mxu_tile_routed.png.

## Targets and results

The figures below are from release 1.6's run (runs/release.rst): one `make
signoff` from a clean clone of a110e4e, with an empty build folder and the
locked limits beside it, at 8 threads, which rebuilt both levels to GDS, gave
SIGNOFF PASS on the tile and the top and passed every project check, and
`signoff run --release` on both levels. Release 1.4's figures, from its
release run (commit 080971b), stand beside them. The tile is the same layout
in both, so its figures are equal. The limits are release 1.3's.

| target | limit | release 1.6 | release 1.4 | source |
| --- | --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | PASS, 27 checks with the record; `--release` PASS, 28 checks, record 16 of 16 | same | sign-off |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks with the record, with the tile's run beneath it; `--release` PASS, 30 checks, record 16 of 16 | PASS, 29; `--release` PASS, 30 | sign-off |
| clock mx_clk | 1.000 ns at SS | 1.000 ns | 1.000 ns | limits |
| power, tile (TT, workload) | at most 6.5 mW | 6.412 mW | 6.412 mW | sign-off |
| power, block (TT, workload) | at most 110.0 mW | 108.85 mW (16 tiles 102.59, strip 6.26) | 108.90 mW (102.59, 6.31) | sign-off |
| timing, tile | setup at SS, hold at FF | setup +17.7 ps, hold +8.4 ps | same | sign-off |
| timing, top | setup at SS, hold at FF | setup +107.4 ps, hold +9.1 ps | +72.8, +7.6 | sign-off |
| port budgets, functional | inputs 450 ps (`scan_in` 250 ps), drain 500 ps, `op_ready` and status 550 ps | every port met | every port met | sign-off |
| spare cells | 16 clusters of 15 cells at each level, every input tied in its cluster, each spare flip-flop in one chain | 16 and 16, none used, every rule of the measurement holds | 16 and 16 | `make measure-spares` |
| spare reach (Manhattan, cell to cluster centre) | 16.5 um tile, 25.0 um strip | 15.69 um, 24.03 um | 15.69 um, 24.03 um | `make measure-spares` |
| spare cells' area | counted in every share | 1.33% of the tile's cell area, 1.42% of the strip's (33.4 um2 each) | 1.33%, 1.40% | `make measure-spares` |
| spare cells' power, each level | counted in the power goals | 5.7 uW on the workload at TT (0.25 uW leakage; 2.48 uW at SS), 5.3 to 5.5 uW of clock in shift mode at TT | same | `make spare-power`, sign-off |
| flat timing, tile-to-tile and tile-to-strip | setup at SS, hold at SS and FF | neighbour paths: setup +330.6 ps, hold +12.3 ps at SS and +20.3 ps at FF; every path: setup +17.7 ps, hold +12.3 ps at SS and +8.4 ps at FF | neighbour +303.1, +16.9, +22.9; every path +17.7, +16.9, +7.6 | `make measure-flat-timing` |
| flat timing, reserved M7 tracks filled (review cases S1, V2, V4) | setup at SS, hold at SS and FF | setup +7.1 ps at SS, hold +8.6 ps at SS and +0.6 ps at FF, each after its clock movement | +8.3, +10.5, +2.4 | `make m7-filled` |
| tile views against flat timing | at most 10 ps optimistic, 40 ps pessimistic | at most 7.7 ps optimistic (hold of tile (2, 0)'s drain outputs into the strip at SS); up to 21.8 ps pessimistic on the scan turn | +3.2, -21.8 | `make view-match` |
| block views against flat timing, every port | at most 10 ps optimistic, 15 ps pessimistic | +4.4 to -6.1 ps at SS, +3.1 to -3.9 at TT, +1.8 to -2.4 at FF; at SS every input reads within -0.2 ps on hold and -2.6 ps on setup | +4.4 to -6.2 at SS | `make block-view-match` |
| hand-off constraints against sign-off | worst slacks and every endpoint within 1 ps | 32 of 32 worst slacks within 0.05 ps; every endpoint (26,870 at the top, 10,742 in the tile) within 0.01 ps | 32 of 32 within 0.04 ps; every endpoint within 0.01 ps | `make handoff-sdc-check` |
| block LEF | outline, west pins, free reserved M7 tracks, M8 and M9 supply pins | every rule holds (541 west pins, 3,261 M7 tracks obstructed, 1,631 reserved tracks clear, 64 straps a supply pin) | every rule holds | `make check-block-lef` |
| L2 routing trial over the block's abstract | every reserved track routed on its track, no violation | 1,631 of 1,631, 0 violations | 1,631 of 1,631 | `make l2-trial` |
| scan shift through every chain | every chain shifts, no unknown | 6 chains (10,088 four times, 2,193 twice), 0 misses | 6 chains (10,088 four times, 2,192, 2,191) | `make scan-shift` |
| throughput | at least 59.0 products a cycle | 60.87 | 60.87 | bench `test=workload` |
| column-result latency | at most 30 cycles | 25 | 25 | every bench run |
| skew, all tiles and the strip | at most 100 ps | 51.5 ps at SS, 24.8 ps at FF (15.4 ps in a tile, 3.2 ps between tile pins, strip 27.1 ps outside the array's arrivals) | 45.1 SS, 22.8 FF | `make measure-skew` |
| clock insertion delay | planned about 500 ps at SS | mean 406.5 ps at SS, 250.7 ps at FF | 403.3 SS, 248.1 FF | `make measure-skew` |
| hold buffers | under 8% of cell area | tile 5.39%, strip 4.72%, block 5.35% | 5.39%, 3.21%, 5.26% | `make measure-cells` |
| SLVT share | at most 35% in tile and strip | tile 0.4%, strip 0.4% | 0.4%, 0.4% | `make measure-cells` |
| static IR drop | 1.0% tile, 2.0% top (3% per rail) | tile 0.28%, top 0.97% (worst rail) | 0.28%, 0.97% | sign-off |
| tile utilization | 56%, within 2 points at the floorplan | 57.0% at the floorplan (no spares yet); 63.2% in the final layout (62.3% without the spares) | same | floorplan rules check, `make measure-spares` |
| channels | at most 10 um | 5.67 um | 5.67 um | `make measure-outline` |
| outline | rectangle, tiles 4x4, strip on the west, fixed at freeze | 313.092 x 285.39 um (89,353 um2), tile 63.45 x 63.45 um, all 541 ports on the west edge, pins unchanged | same | `make measure-outline`, sign-off goal |
| free M7 tracks | one in three | 0 shapes on reserved tracks | same | `make measure-m7` |
| neighbour nets | same track, at most channel + 4 um | all 4,648 pass | all 4,648 | `make measure-neighbours` |
| LANES_PER_TILE | 4 planned, 2 to 4 | 4 (the 2-lane variant of this RTL passes all 19 bench runs at 30.43, goal 29.44) | 4 | `make variant-2` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% at both levels; top 28 of 30 and 19 of 20, tile 29 of 30 and 17 of 20 | top 29 of 30 and 19 of 20, tile same | sign-off |

Synthesis gives 15,585 cells a tile and 7,968 in the strip; the spare cells
are added after global placement and are not among them. The final layouts
hold 18,144 cells a tile and 12,588 at the top, 240 spare cells at each level
among them, with the clock trees, repair and hold cells (release 1.4: 18,144
and 12,280). The plan estimated 28,000 a tile and 17,000 in the strip at four
lanes a tile; four is the largest legal value, so the planned size is
corrected to these counts, and the limits hold the cell counts to twice the
synthesized ones.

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
the self-checking bench (nineteen runs in `make bench`, twelve in
sign-off's design file, both simulators, 100% coverage);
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
runs/release.rst); release 1.3, the 1.0 GHz grade on release 1.2's RTL,
with the constraints and limits at 1.000 ns, synthesis in LVT and SLVT
placed by the repairs alone under a stated rule, the strip's clock branch
matched again after setup repair, a per-register M7 hold margin from timing
with the reserved tracks filled, one list of LVT hold cells for every repair,
output inverters of drive 5, review rows V1 to V5, and its release run
(runs/speed_grade.rst, runs/top_m7_hold.rst, runs/release.rst); release
1.4, spare cells in the base layers of both levels, placed by script after
global placement, tied in their clusters, with their flip-flops closing the
scan chains, the project's measurement of them on both routed levels and its
bad inputs, their cost in power, review rows W1 to W5, the tile utilization
tolerance stated with the area's spread, the block views' op_data reading
traced to the layout tool's joint timing of gate inputs on one net and fixed
there, and its release run (runs/spare_cells.rst, runs/release.rst);
release 1.5's change in metal, signed off at 48b0770 and not released
(runs/metal_change.rst); release 1.6, with that `st_error` term in the RTL
and mode packets consumed when taken, both found failing first by the
locked bench, ten hand-written mutants of the terms and of the fix caught,
the top laid out again, the tile equal byte for byte to a build of
b8514bc, and its release run (runs/mode_packets.rst, runs/release.rst).

Open and known limits:
- The accumulate loop and the multiplier were not restructured. Seven forms
  were tried on the tile's global routes (a leading-zero anticipator in two
  forms, partial products in M1, a carry-save multiplier, prepared rounding
  results and range checks in E3, the exponent increment beside the
  product), and the pair kept for sign-off gave no setup there (+21.1 to
  +20.8 ps) for 0.027 mW more a tile, so the RTL is release 1.2's. The
  tile's margin above the 10 ps that the filled M7 tracks take comes from
  the LVT mapping (runs/speed_grade.rst).
- The routed top's per-register M7 hold margin is taken from the plain and
  filled extraction of the routed top before its last repair; the repair
  then changes the layout it was measured on, and `make m7-filled` checks
  the result. Paths into the tiles get no margin (at most 1.9 ps lost,
  against more than 80 ps of slack).
- With the reserved M7 tracks filled, the top's hold at FF keeps +0.6 ps
  after clock movement (release 1.4: +2.4 ps), on a scan link between two
  bits of the strip's S1 register on different clock leaves, and +1.1 ps
  beyond the 2,000 listed paths. It passes, and the bound on clock movement
  is pessimistic there (see below).
- The new top's hold repair left 1,371 hold cells (985 in release 1.4's
  top as rebuilt from b8514bc), most of them on the input paths from `op_data` into the two entries
  of the input buffer; the strip's hold cells take 4.72% of its cell area
  (3.21% in release 1.4), under 8%. The cause of the shift was not traced
  further.
- The tile's views read 7.7 ps optimistic on the hold of tile (2, 0)'s
  drain outputs into the strip at SS (release 1.4's top: 3.2 ps), within
  the 10 ps allowed.
- The timer takes a clock gate whose functional enable is tied low as closed
  even while its test enable is high. Every mode's constraints therefore
  hold a spare gate's enable at 1 for the timer while it is on its cluster's
  TIELO net (with a warning that the value differs from the tie's), and the project's flat sessions read the
  kit's libraries with unconditional clock-gate arcs, as sign-off does. In
  functional mode this times the spare flip-flops' scan links, which never
  switch there.
- The spare flip-flops close each chain. Inside a chain, sign-off's
  equivalence left the second flip-flop of each cluster undecided, because
  its power-up value reaches the next flip-flop's scan input, which only
  `scan_en` masks (runs/spare_cells.rst).
- With the spare cells the tile's setup at sign-off fell from +23.3 to
  +17.7 ps, and it draws 0.075 mW more, mostly in the clock tree that
  reaches the sixteen spare clock gates.
- The spare clock gate is the design's own clock-gate master, the RVT ICGx1
  of the wrapper, and the other spare cells are LVT in x1 sizes and a BUFx4,
  since the flow bars the xp sizes; a cluster therefore takes 7.7 um of row
  rather than the plan's 6.7 um.
- The project's flat sessions print a warning for each spare gate's output,
  which has no net, when they list the drivers without parasitics; such a
  pin has nothing to annotate and is not counted.
- The bound on clock movement in review case S1 adds each pin's movement
  without credit for the clock path that launch and capture share, so it
  reads pessimistic there.
- Sign-off's DRC of the top runs on 186 of the die's 928 windows of 10 um, at
  a release too. The other windows are covered only by the router's own
  check of every wire, which is clean.
- Three mutants of the top's draw survive:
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
  - 6, new in this draw, `!p_nan` inverted in `!p_nan && (a_inf ||
    b_inf)` in the multiplier of one lane of tile (0, 0), which loses the
    infinity flag of a product of an infinity and a finite value. The
    locked bench lets it pass in that lane. The same change made in the
    module, so in every lane, is caught by the accumulate adder's unit
    bench (`make unit-mutants`, in CI).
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
  check passes (32.5 ps at the top and 38.4 ps in the tile at TT, limit 60 ps).
- The lock check reads N/A in a checkout that has no locked folder beside it;
  the release checkout had it and passed.
- The tile's Liberty views are written from the layout tool's extraction,
  since the top is built from them before sign-off runs, and their
  differences from flat timing with sign-off's parasitics come mostly from
  the two extractions (at most 3.2 ps optimistic and 21.8 ps pessimistic). A
  weak driver on a pin makes that difference follow the pin's load, so the
  output inverters of both levels have drive 5 (LVT inverters of drive 3 read
  11.9 ps optimistic, over the 10 ps margin, on 93bf0b4's layouts). The
  block's views are written from sign-off's parasitics. Both levels' views
  time gate inputs on one net one at a time, as sign-off does, although in
  silicon such inputs switch together (the strip's operand multiplexers fall
  up to 14 ps sooner at SS then), which neither counts.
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
the `st_error` terms and of the selection carried with each buffered beat
against the bench (`make st-error-mutants`) and of the multiplier against
the unit benches (`make unit-mutants`), the tile's flow through placement
with its
equivalence check and floorplan rules, and `signoff run --early` on the
placed tile and the synthesized top. It ends with a line
`N passed, N failed`.

`make signoff` runs scripts/full_signoff.sh: both levels to GDS with the
tile's and the block's views, the sign-off command on the tile and the top,
the block's views from sign-off's parasitics, the project's own checks on
the final layouts (`measure`, `scan-shift`,
`reset-x-final`, `m7-filled`, `check-block-lef`, `view-match`,
`block-view-match`, `handoff-sdc-check`, `l2-trial`), `make spare-power`
(what the spare cells cost) and `make handoff`. `make measure` includes
`measure-spares`, the check of the spare cells on both routed levels.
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
`l2-trial-tests`, `st-error-mutants`, `unit-mutants`, `tile-activity`,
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
