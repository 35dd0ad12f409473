# Mortar-MXU

Mortar-MXU is the BF16 outer-product matrix unit of one core of a 96-core
server processor. Each cycle of `mx_clk` it takes an eight-element BF16 column
of A and row of B and adds their 64 exact products into an 8x8 FP32
accumulator with stochastic rounding, then drains the result as rows, column
maxima and column sums. It is hardened on ASAP7 at 1.0 GHz (1.000 ns at SS,
0.63 V, 100 C) as a 4x4 array of one hardened tile, `mxu_tile`, and a control
strip along the west edge that carries every port.

The current release is 1.4 (commit b8514bc), release 1.3 with spare
cells in the base layers of both levels, so that a later change to the logic
can be made in metal alone. Each tile and the strip hold sixteen clusters of
fifteen cells (two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an
XOR2, a BUFx4, the design's clock gate, two scan flip-flops, a TIEHI and a
TIELO), on a 4 x 4 grid in the tile and in one column along the strip; the
spare flip-flops take no clock edge in functional mode and close the scan
chains (doc/specification.rst, Spare cells; runs/spare_cells.rst). The
function, the cycle behaviour at every port, the outline, pins, pin order,
layers, reserved M7 tracks, clock, port budgets and every target are release
1.3's. A clean clone of 080971b, with an empty build
folder and the locked limits beside it, ran `make signoff` once with every
step passing and SIGNOFF PASS at both levels, and `signoff run --release`
passed on both levels; b8514bc adds only the runs/signoff.csv that this
run recorded (runs/release.rst). The block draws 108.90 mW at TT on the
workload run (goal 110.0 mW) and a tile 6.412 mW (goal 6.5 mW); the spare
cells themselves take 5.7 uW a level, and the tile's clock tree, which reaches
their sixteen clock gates, 0.047 mW more.

Release 1.5 is made and signed off but not yet released. It is release 1.4
with one change in metal alone: an operand not marked first (`op_type` 000
or 010) that is taken while no product is open also sets `st_error`
(doc/interface.rst, Status). The change takes six cells of one strip spare
cluster and changes M1 to M4 and V1 to V3 of the top alone; the tile is
release 1.4's (runs/metal_change.rst). Its first clean run, of 3bf1b57, gave
SIGNOFF PASS on the tile, on release 1.4's top rebuilt byte for byte and on
the changed top, whose [frozen] check found no cell added, removed, resized
or moved and no change in the base layers or on V4 to M9. Every project check
of the changed top passed but one: its abstract differed from release 1.4's
in the order of the VDD and VSS pins alone. d039e50 fixes that, and the
clean run is still to be repeated from it (runs/release.rst).

Release 1.3 (commit 502578f), the same block without spare cells, is rebuilt
from its own commit by `make signoff` there, as are release 1.2 (4abc060,
900 MHz), release 1.1 (cbbe4d0) and release 1.0.1 (5d59b97).

![routed top](runs/mxu_routed.png)

The routed top, 313.092 x 285.39 um: the strip on the west, sixteen tiles on
a 69.12 um pitch, the top's M8 and M9 straps over them. The routed tile is in
runs/mxu_tile_routed.png.

## Targets and results

The figures below are from release 1.4's run (runs/release.rst): one `make
signoff` from a clean clone of 080971b, with an empty build folder and the
locked limits beside it, at 8 threads, which rebuilt both levels to GDS,
gave SIGNOFF PASS on the tile and the top and passed every project check, and
`signoff run --release` on both levels. Release 1.3's figures, from its
release run (commit f89f1a0), stand beside them. The limits are release
1.3's.

| target | limit | release 1.4 | release 1.3 | source |
| --- | --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | PASS, 27 checks with the record; `--release` PASS, 28 checks, record 16 of 16 | PASS, 28 | sign-off |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks with the record, with the tile's run beneath it; `--release` PASS, 30 checks, record 16 of 16 | PASS, 30 | sign-off |
| clock mx_clk | 1.000 ns at SS | 1.000 ns | 1.000 ns | limits |
| power, tile (TT, workload) | at most 6.5 mW | 6.412 mW | 6.337 mW | sign-off |
| power, block (TT, workload) | at most 110.0 mW | 108.90 mW (16 tiles 102.59, strip 6.31) | 107.65 mW (101.39, 6.25) | sign-off |
| timing, tile | setup at SS, hold at FF | setup +17.7 ps, hold +8.4 ps | +23.3, +8.9 | sign-off |
| timing, top | setup at SS, hold at FF | setup +72.8 ps, hold +7.6 ps | +52.3, +9.2 | sign-off |
| port budgets, functional | inputs 450 ps (`scan_in` 250 ps), drain 500 ps, `op_ready` and status 550 ps | every port met | every port met | sign-off |
| spare cells | 16 clusters of 15 cells at each level, every input tied in its cluster, each spare flip-flop in one chain | 16 and 16, every rule of the measurement holds | none | `make measure-spares` |
| spare reach (Manhattan, cell to cluster centre) | 16.5 um tile, 25.0 um strip | 15.69 um, 24.03 um | none | `make measure-spares` |
| spare cells' area | counted in every share | 1.33% of the tile's cell area, 1.40% of the strip's (33.4 um2 each) | none | `make measure-spares` |
| spare cells' power, each level | counted in the power goals | 5.7 uW on the workload at TT (0.25 uW leakage; 2.48 uW at SS), 5.3 to 5.5 uW of clock in shift mode at TT; the tile's tree 0.047 mW more | none | `make spare-power`, sign-off |
| flat timing, tile-to-tile and tile-to-strip | setup at SS, hold at SS and FF | neighbour paths: setup +303.1 ps, hold +16.9 ps at SS and +22.9 ps at FF; every path: setup +17.7 ps, hold +16.9 ps at SS and +7.6 ps at FF | neighbour +316.0, +18.4, +18.6; every path +23.3, +18.4, +8.9 | `make measure-flat-timing` |
| flat timing, reserved M7 tracks filled (review cases S1, V2, V4) | setup at SS, hold at SS and FF | setup +8.3 ps at SS, hold +10.5 ps at SS and +2.4 ps at FF, each after its clock movement | +12.8, +16.8, +3.5 | `make m7-filled` |
| tile views against flat timing | at most 10 ps optimistic, 40 ps pessimistic | at most 3.2 ps optimistic (SS, TT and FF); up to 21.8 ps pessimistic on the scan turn | +3.1, -27.0 | `make view-match` |
| block views against flat timing, every port | at most 10 ps optimistic, 15 ps pessimistic | +4.4 to -6.2 ps at SS, +3.2 to -4.1 at TT, +1.7 to -2.4 at FF; at SS every input reads within -0.3 ps on hold and -3.2 ps on setup | +3.8 to -8.4 at SS | `make block-view-match` |
| hand-off constraints against sign-off | worst slacks and every endpoint within 1 ps | 32 of 32 worst slacks within 0.04 ps; every endpoint (26,860 at the top, 10,742 in the tile) within 0.01 ps | 32 of 32 within 0.05 ps; every endpoint within 0.01 ps | `make handoff-sdc-check` |
| block LEF | outline, west pins, free reserved M7 tracks, M8 and M9 supply pins | every rule holds | every rule holds | `make check-block-lef` |
| L2 routing trial over the block's abstract | every reserved track routed on its track, no violation | 1,631 of 1,631, 0 violations | 1,631 of 1,631 | `make l2-trial` |
| scan shift through every chain | every chain shifts, no unknown | 6 chains (10,088 four times, 2,192, 2,191), 0 misses | 6 chains (9,960, 2,176, 2,175) | `make scan-shift` |
| throughput | at least 59.0 products a cycle | 60.87 | 60.87 | bench `test=workload` |
| column-result latency | at most 30 cycles | 25 | 25 | every bench run |
| skew, all tiles and the strip | at most 100 ps | 45.1 ps at SS, 22.8 ps at FF (15.4 ps in a tile, 3.8 ps between tile pins, strip 19.1 ps outside the array's arrivals) | 44.7 SS, 26.6 FF | `make measure-skew` |
| clock insertion delay | planned about 500 ps at SS | mean 403.3 ps at SS, 248.1 ps at FF | 429 SS, 263 FF | `make measure-skew` |
| hold buffers | under 8% of cell area | tile 5.39%, strip 3.21%, block 5.26% | 5.25%, 4.24%, 5.19% | `make measure-cells` |
| SLVT share | at most 35% in tile and strip | tile 0.4%, strip 0.4% | 0.4%, 0.4% | `make measure-cells` |
| static IR drop | 1.0% tile, 2.0% top (3% per rail) | tile 0.28%, top 0.97% (worst rail) | 0.24%, 0.96% | sign-off |
| tile utilization | 56%, within 2 points at the floorplan | 57.0% at the floorplan (no spares yet); 59.3% after global placement (58.5% without the spares); 63.2% in the final layout (62.3% without) | 57.0% at the floorplan | floorplan rules check, `make measure-spares` on each stage's layout |
| channels | at most 10 um | 5.67 um | 5.67 um | `make measure-outline` |
| outline | rectangle, tiles 4x4, strip on the west, fixed at freeze | 313.092 x 285.39 um (89,353 um2), tile 63.45 x 63.45 um, all 541 ports on the west edge, pins unchanged | same | `make measure-outline`, sign-off goal |
| free M7 tracks | one in three | 0 shapes on reserved tracks | same | `make measure-m7` |
| neighbour nets | same track, at most channel + 4 um | all 4,648 pass, longest 5.77 um | all 4,648, longest 5.77 um | `make measure-neighbours` |
| LANES_PER_TILE | 4 planned, 2 to 4 | 4 (release 1.2's RTL, whose 2-lane variant passes the bench at 30.43, goal 29.44) | same | `make variant-2` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% at both levels; top 29 of 30 and 19 of 20, tile 29 of 30 and 17 of 20 | same | sign-off |

Synthesis gives 15,585 cells a tile and 7,959 in the strip; the spare cells
are added after global placement and are not among them. The final layouts
hold 18,144 cells a tile and 12,280 at the top, 240 spare cells at each level
among them, with the clock trees, repair and hold cells (release 1.3: 17,727
and 12,279). The plan estimated 28,000 a tile and 17,000 in the strip at four
lanes a tile; four is the largest legal value, so the planned size is
corrected to these counts, and the limits hold the cell counts to twice the
synthesized ones.

## Release 1.5, made in metal

The change is `flow/metal/change.tcl` on release 1.4's routed top as make
rebuilds it: it finds the status register and the new term's nets by query,
takes the strip spare cluster nearest them (`spare_0_9`), moves six spares'
inputs off their ties, routes the 14 changed nets on M2 to M4 with every
other net held as special wiring, and splices them into release 1.4's DEF
(`make metal-layout`). The RTL, model and bench changes are patches in
`eco/` that make applies to a copy, so rtl/, model/ and tb/ stay release
1.4's. The figures are from the first clean run (3bf1b57, runs/release.rst)
and its sign-off of the changed top (`signoff/mxu_metal.toml`).

| check | result | source |
| --- | --- | --- |
| sign-off of the changed top, same locked limits | SIGNOFF PASS, 30 checks with the record; `--release` PASS, 31 checks, record 16 of 16 (on 3bf1b57) | sign-off |
| frozen base layers, ports, pins, pin order, outline, clock tree; V4 and M5 to M9 | 0 cells added, 0 removed, 0 resized, 0 moved, 14 nets rerouted; 0 changes in each of the 16 items | sign-off's frozen check |
| setup at SS, hold at FF | +70.7 ps and +7.6 ps (release 1.4's top +72.8 and +7.6) | sign-off |
| `st_error` paths | setup +99.8 ps at SS, hold +40.8 ps at FF (release 1.4: +187.0 and +20.1) | `make metal-timing` |
| power, block (TT, workload) | 108.90 mW (release 1.4 108.90), goal 110.0 mW | sign-off |
| changed netlist against the RTL | equal to the patched RTL (sign-off's rtl and equiv checks, and the equivalence tool); against the frozen RTL only `u_strip.st_error` differs | sign-off, `make metal-equivalence`, `make metal-equivalence-frozen` |
| bench cases (after reset, at the edge after a last, during the merge, during a held drain, after the drain, a 010 with no product open) | pass on the patched RTL, each fails on the frozen RTL at `st_error`; four hand-written mutants of the term caught | `make metal-bench`, `metal-bench-frozen`, `metal-mutants` (in CI) |
| coverage, mutants (sign-off's draw on the patched RTL) | 100% lines and branches; 29 of 30 and 19 of 20, the survivors of release 1.4 | sign-off |
| spare cells | 6 of `spare_0_9` used and listed; every other spare of both levels holds release 1.4's rules | `make measure-spares` |
| every other project check on the changed top | power, block views, LEF rules, measure (flat timing, skew, cells, M7 tracks, neighbour nets, outline, spares), scan shift, four-state reset, filled-M7 timing, view match, block view match, hand-off constraints, L2 trial and spare power pass with release 1.4's figures; the abstract's comparison with release 1.4's failed on the order of the supply pins alone, fixed in d039e50 and passing in the development build | `make metal-checks` |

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
there, and its release run (runs/spare_cells.rst, runs/release.rst); release
1.5's change in metal: `st_error` for an operand taken while no product is
open, in the interface manual and specification, as patches in `eco/` with
six bench cases that fail on the frozen RTL and four caught mutants of the
term, a script on release 1.4's routed top that builds the term from one strip
spare cluster and routes it on M2 to M4 with every other net held, its own
sign-off with a [frozen] table (SIGNOFF PASS, no cell added, removed, resized
or moved, V4 to M9 unchanged), spare clock-gate constraints that follow the
layout, `measure-spares` with the change's list of used spares, every project
check on the changed top, and review rows W4 (closed) and M1
(runs/metal_change.rst).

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
- Release 1.5 is not yet released. Its first clean run (3bf1b57) passed
  every step but `metal-lef-match`, whose only difference was the order of
  the VDD and VSS pins in the changed top's abstract; d039e50 reads the
  change's database with the supply pins last, after which the abstract
  equals release 1.4's in the development build. `make signoff` and
  `signoff run --release` on the tile, the top and the changed top are still
  to be run from a clean checkout of the fixed commit. runs/signoff.csv holds
  the changed top's figures as the first clean run recorded them.
- The change's 14 nets route on M2 to M4 within 24 um of the west edge; the
  `st_error` register's setup fell from +187.0 to +99.8 ps at SS, mostly the
  wire to the cluster and back. Sign-off's DRC of the top checks the change in
  one window of its sample (x 0 to 18.9 um, y 150.7 to 170.2 um), which holds
  every changed net and the cluster.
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
  +17.7 ps, and with the reserved M7 tracks filled the top reads setup
  +8.3 ps and hold at FF +2.4 ps after clock movement (release 1.3: +12.8
  and +3.5 ps); both still pass. The tile draws 0.075 mW more, mostly in the
  clock tree that reaches the sixteen spare clock gates.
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
the `st_error` restart term, release 1.5's patched sources with
`--only lock,design,bench,coverage` on `signoff/mxu_metal.toml`, its bench
cases on the patched RTL and on the frozen one and the hand-written mutants of
its new term, the tile's flow through placement with its
equivalence check and floorplan rules, and `signoff run --early` on the
placed tile and the synthesized top. It ends with a line
`N passed, N failed`.

`make signoff` runs scripts/full_signoff.sh: both levels to GDS with the
tile's and the block's views, the sign-off command on the tile and the top,
the block's views from sign-off's parasitics, the project's own checks on
the final layouts (`measure`, `scan-shift`,
`reset-x-final`, `m7-filled`, `check-block-lef`, `view-match`,
`block-view-match`, `handoff-sdc-check`, `l2-trial`), `make spare-power`
(what the spare cells cost) and `make handoff`; then release 1.5's change
in metal: `metal-sources`, `metal-synth`, `metal-layout` (the change on the
rebuilt release 1.4 top), `metal-equivalence`, `metal-equivalence-frozen`,
`metal-signoff` (`signoff/mxu_metal.toml`), `metal-timing`, `metal-checks`
(every project check on the changed top, into `build/metal/checks`) and
`metal-handoff` (into `build/metal/handoff`). `make measure` includes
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
`l2-trial-tests`, `st-error-mutants`, `metal-bench`, `metal-bench-frozen`,
`metal-mutants`, `metal-checks-tests`, `metal-picture`, `tile-activity`,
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
