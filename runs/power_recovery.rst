Power recovery after release 1.1
================================

Release 1.1 drew 6.419 mW in the tile and 108.78 mW in the block at TT on
the workload run (sign-off's power, 16 tiles at 6.419 mW and the strip at
6.078 mW). The limits now hold goals of 5.85 mW for the tile and 99.0 mW for
the block at the same clock, outline and function. A tile counts sixteen
times in the block, so each 0.1 mW taken from the tile takes 1.6 mW from the
block.

Where the power went
--------------------

``make power-breakdown`` (scripts/power_breakdown.tcl) groups sign-off's
per-instance power by class and by unit, traces the clock tree level by level
from ``mx_clk``, and books each combinational or hold cell to the unit of the
registers that its fan-out reaches first. Its classes add up to sign-off's
clock, sequential and combinational figures. The full tables of release 1.1
are runs/power_breakdown_release_1_1_tile.txt and
runs/power_breakdown_release_1_1_top.txt. The main rows, in mW:

============================== ======= ======= ==============================
class                          tile    strip   of which
============================== ======= ======= ==============================
registers                      2.866   2.377   tile: adder E1 0.540, multiplier
                                               0.448, E2 0.395, A/B feedthrough
                                               0.300, generator 0.258; strip:
                                               operand staging 1.197
combinational logic            1.822   0.818   tile: adder E1 0.599, multiplier
                                               0.350; strip: wires to the
                                               tiles' inputs 0.453
clock tree buffers             0.975   0.824   tile: 129 leaf cells 0.593
named clock cells (H-tree)     --      0.469
clock gates                    0.246   0.089   tile: 16 ICGx8DC in SLVT 0.159
port buffers                   0.232   0.146   578 cells in the tile
hold cells                     0.185   0.742   strip: 1,902 on the operation
                                               input, 0.667
repair buffers                 0.094   0.574
leakage                        0.025   0.025
total                          6.419   6.078
============================== ======= ======= ==============================

Causes and plan
---------------

The plan below was written from these tables before any layout run. The
savings are the expected ones, for the tile unless said otherwise.

Registers loaded every cycle
  An ungated SDFHx1 costs about 1.1 uW in its clock pin alone, whether or not
  its data changes. The drain chain's data register (64 bits, 0.074 mW), the
  column path's north input and addend registers (128 bits, 0.142 mW) and the
  drain selection line (35 bits, 0.040 mW) load in every cycle, but their
  values are read only when a beat or a selection is valid, which is rare in
  the workload. Gating each group by its valid bit was expected to save about
  0.2 mW. The lane pipelines, the generators and the feedthroughs carry a
  new operand in about 95% of the workload's cycles, so gating them saves
  nothing.

Clock tree
  The tree builder aimed at a 32.6 ps slew at the register pins and used
  buffers of drive up to 16. The buffers' own internal power was 0.39 mW of
  the tree's 0.98 mW; the rest is the switching of the clock pins and wires,
  which no tree can avoid. A tree of small buffers with a slew aim of about
  55 ps at SS (about 40 ps at TT, against sign-off's 60 ps) was expected to
  save 0.2 to 0.3 mW.

Port buffers
  The flow put a BUFx2 on each of the tile's 611 ports. Every output leaves a
  register beside its edge and most inputs reach registers alone, so the
  buffers carry no function. Removing them was expected to save about
  0.2 mW, less the hold padding that the input buffers' delay had given.

Hold cells
  The tile's input hold budget of -72 ps counted 0 ps for the driving tile's
  own clock to output, so every input was padded about 30 ps more than the
  flat timing needs (neighbour hold +122 to +131 ps at FF in release 1.1).
  Counting that delay and using the HB delay cells for every hold repair, at
  a third of a BUFx2's power, was expected to save 0.05 to 0.1 mW in the
  tile. In the strip the hold repair used BUFx2 and BUFx4 (2,134 cells,
  0.74 mW), because a setting meant to free the HB cells for the top named a
  variable that nothing defined; with the HB cells about 0.4 mW.

Strip
  The block's goal follows the tile's: at 5.85 mW a tile the strip may draw
  5.4 mW, and every 0.1 mW below that in the tile gives the strip 1.6 mW more.
  The strip was therefore planned to take the same tree, port buffer and
  hold cell changes as the tile, with no change to its RTL.

How the fixes were judged
-------------------------

Each change was judged at the clock tree or on global routes before any
detailed route. Two estimates were used, and each figure below names its own:

- the *name estimate*: report_power on the stage's database with placement or
  global-route parasitics and the activity of release 1.1's sign-off run,
  applied to the pins by name. It served while synthesis was unchanged. Once
  the RTL changed, synthesis renamed its cells and the estimate mapped the
  activity onto the wrong cells (it read the register merge as 0.17 mW
  worse), so it was dropped for RTL changes.
- the *flow's estimate*: ``make tile-activity`` simulates the placed netlist
  in the testbench on the workload and ``make tile-power-estimate`` reads that
  activity onto a stage's database (runs/tile_power_estimate.rst). It lands
  0.7% above sign-off at the clock tree and 2.1% above it on global routes.

Sign-off's own power of each routed tile closed every step.

Fixes and what each gave
------------------------

Tile clock tree
  flow/tile_clock_tree.tcl builds the tree from BUFx2, BUFx3 and BUFx4f with
  a slew aim of 55 ps at SS and the 30 ps skew limit. Each clock gate of the
  RTL already gets a tree of its own below it, so the register groups that
  the gates clock are the clusters of the lower levels. Trials of the tree
  alone on release 1.1's placement (name estimate, clock tree, clock gates
  and registers together): release 1.1's tree 4.158 mW; slew aim 55 ps
  4.016; 65 ps 3.971; buffers of drive 2 to 4 at 55 ps 3.871. The slower
  edges cost the flip-flops about 0.02 mW (2.55 against 2.53 mW of internal
  power), far less than they save in the tree. 55 ps was kept, because it
  leaves room under sign-off's 60 ps at TT. Moving each clock gate to the
  centre of its registers before the tree was tried twice and was 0.07 and
  0.13 mW worse, mostly in larger tree buffers (0.35 against 0.24 mW of
  internal power in the first trial), so the gates stay where placement puts
  them.

Port buffers
  With no port buffers and the tree above, the name estimate on global
  routes fell from 6.511 to 6.046 mW. Sign-off's electrical check then
  failed, since 85 inputs met logic with no buffer between. flow/port_buffers.tcl
  now puts one BUFx2 at each input that reaches a gate (143 at placement,
  most of them on the drain chain and the column path), and a scan output
  takes a BUFx2 behind the chain's last flip-flop.

Hold cells
  flow/hold_cells.tcl lets every hold repair take the HB delay cells, after
  the tree and on global routes, at both levels. The repair on global routes
  had used BUFx2 before. The tile's input budget was first -41 ps on every
  input; the review of this revision showed that the strip can lead column 0
  by more than that (doc/design_review.rst, P1), so the west inputs take
  -99 ps and the east and north inputs -41 ps.

Strip hold cells, path by path
  Release 1.1's worst hold paths at FF (sign-off's hold report) run from an
  ``op_data`` input to the op port's registers. The input changes at the
  reference register's arrival, 222.1 ps, while the op port's register
  (``second_data[0]``) is clocked at 255.4 ps through its clock gate, 33 ps
  later; with 8 ps of uncertainty and 4.4 ps of hold time the data must
  arrive by 267.8 ps. The input buffer, two BUFx2 hold cells and a repair
  buffer brought it to 274.0 ps. Each of the 256 data bits feeds two skid
  registers, which is where 1,902 of the 2,134 hold cells sat. The padding is
  what the budget asks for, so the fix is the cell: the same padding in HB
  cells took 846 cells and 0.16 mW on the op port in release 1.2, against
  0.67 mW.

Registers
  The drain chain's data, the column path's north input and addend and the
  selection line are each behind a clock gate opened by their valid bit
  (227 flip-flops, three gates). The tile's 64 west input registers held
  the same bits as the forward registers, loaded at the same edge, so the
  lanes now read the forward registers and the duplicates are gone. This
  was found while reading the register table, after the plan above.

Sign-off runs of the tile
-------------------------

Each row is sign-off's run of one routed tile on the way (``signoff run
signoff/mxu_tile.toml``, TT, the workload). The estimate column is the flow's
estimate where it was run.

================================================ ======= ========= ======= ======= =============================
tile build                                       power   estimate  setup   hold    verdict, what failed
                                                 (mW)    (mW)      (ps)    (ps)
================================================ ======= ========= ======= ======= =============================
release 1.1                                      6.419   6.555     +23.8   +6.4    PASS
tree, no port buffers, -41 ps budget, register   5.807             +21.0   -23.4   FAIL: 85 inputs met logic
merge                                                                              with no buffer; shift-mode
                                                                                   hold at FF, whose constraints
                                                                                   still held -72 ps; budget in
                                                                                   the configuration
HB cells in every hold repair, a buffer where    5.782   5.916     +21.3   +6.1    FAIL: the two scan outputs
an input meets logic, shift budget -41 ps                                          joined their flip-flop's net
clock gates on the drain chain, column path      5.579   5.710     +30.8   +8.1    record only
and selection line; BUFx2 on the scan outputs
west inputs at -99 ps after the review           5.648             +33.2   +8.6    PASS
output inverters of drive 3, after view-match    5.640             +17.2   +9.2    PASS (release 1.2)
read a drain output's hold 10.3 ps optimistic
================================================ ======= ========= ======= ======= =============================

The review's split of the input budget gave back 0.069 mW, in about 330
more hold cells on the west inputs. With inverters of drive 1 on the output
pins, view-match read the tile view's hold at SS 10.3 ps optimistic on a
drain output into the strip (margin 10 ps), since a weak driver's delay
follows the load that each extraction gives the pin; drive 3 brought it to
5.7 ps and cost nothing measurable. The last row is the layout of release
1.2.

Before and after
----------------

Sign-off's power of release 1.1 and of release 1.2 (its final run), by the
classes of ``make power-breakdown``, in mW. The full tables of release 1.2
are runs/power_breakdown_release_1_2_tile.txt and
runs/power_breakdown_release_1_2_top.txt.

============================== ======= ======= ======= =======
class                          tile    tile    strip   strip
                               1.1     1.2     1.1     1.2
============================== ======= ======= ======= =======
registers                      2.866   2.508   2.377   2.407
combinational logic            1.822   2.006   0.818   1.179
clock tree buffers             0.975   0.565   0.824   0.801
named clock cells (H-tree)     --      --      0.469   0.414
clock gates                    0.246   0.258   0.089   0.109
port buffers                   0.232   0.001   0.146   0.001
hold cells                     0.185   0.183   0.742   0.286
repair buffers                 0.094   0.119   0.574   0.477
other                          --      --      0.039   0.026
total                          6.419   5.640   6.078   5.700
block (16 tiles and strip)                     108.78  95.93
============================== ======= ======= ======= =======

Leakage, part of every class, fell from 0.0254 to 0.0222 mW in the tile.
In the tile the registers gave 0.36 mW (0.24 from the three clock gates,
0.12 net from the 64 merged registers) and the tree 0.40 mW with its gates.
The port buffers' 0.23 mW moved in part to the output inverters, which now
drive the pins and the channel wires (0.155 mW in the output ports' row
against 0.018), so the combinational class rose by 0.18 mW. In the strip the
hold cells gave 0.46 mW. The strip's combinational class rose by 0.37 mW,
mostly on the drivers of the tiles' west inputs (0.60 against 0.45 mW), whose
padding now sits inside the tiles, and on the buffers at inputs that meet
logic, which the table books as logic. In release 1.2's first run, before
the M7 hold margin, the strip's hold cells drew 0.247 mW and the strip
5.671 mW.

Timing moved with the power. The tile's setup slack went from +23.8 to
+17.2 ps and its hold from +6.4 to +9.2 ps. The top's setup went from +89.3
to +35.4 ps: its worst path is now a scan input at 500 ps of input delay into
tile (2, 0)'s ``scan_in_e``, whose -99 ps hold padding inside the tile shows
as setup time in the tile's view. The top's hold at FF went from +6.1 to
+5.3 ps, between two registers of the strip. The flat timing and every other
check still pass (runs/release.rst).

What failed on the way
----------------------

Release 1.2's first run (runs/release.rst) gave SIGNOFF PASS at both levels
with both goals met, and missed three of the project's checks; they were
fixed before the final run (runs/release_1_2_checks.rst), whose top draws
95.93 mW with 5.70 mW in the strip, the extra hold cells for the M7 wires
adding 0.03 mW. Two follow from
this revision: with every reserved M7 track filled, hold at FF on a strip
path read -2.8 ps, since the top's hold repair kept 6 ps while the filled
tracks take about 9 ps from such a path; and the block's view read
``dr_data``'s output hold 12.4 ps optimistic at SS, since the top's outputs
had lost their buffers. Commit 5e4622f repaired the top's hold to 10 ps and
buffered its 265 outputs again, and on a development build S1 read -6.1 ps
on another strip path and the block view 10.9 ps optimistic, so d82a837 took
it back. The third miss was the tile's hand-off constraints at FF (1.47 ps
against 1 ps). All three were traced and fixed before the final run, as the
record of those checks gives (runs/release_1_2_checks.rst): the hand-off
constraints are written one corner a session, the block's views come from
sign-off's parasitics, and the routed top's last hold repair works to 10 ps
with more for registers fed over M7.

What was not done
-----------------

- The strip's operand staging (680 flip-flops, 1.21 mW) holds four copies
  of B, one beside each tile row. One copy with buffered wires to the four
  rows would save up to about 0.6 mW, but it changes the strip's pipeline,
  and the block's goal was met without it.
- Sizing recovery on paths with slack, the strip's repair buffers first,
  was not done beyond what the changes above gave (repair buffers in the
  strip 0.574 to 0.447 mW). Both goals were met without it.
- Power recovery in the repair step (``repair_timing -recover_power``) was
  tried once on the tile's clock-tree database and changed no cell; it is
  not used.
- Glitch power is not counted, by sign-off or by the estimate, so no operand
  isolation was tried.
