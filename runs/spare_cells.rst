Spare cells
===========

Release 1.4 puts spare cells into the base layers of both levels of release
1.3, so that a later change to the logic can be made in metal alone. The
function, the ports, the outline, the layers and every limit stay as in
release 1.3. Sixteen clusters of fifteen cells stand on a 4 x 4 grid in the
tile and in one column along the middle of the strip (specification, Spare
cells). The flow places them after global placement (flow/spare_cells.tcl),
holds the gates and tie cells at once, and holds the clock gates and
flip-flops once the hook after the tree has seen them clocked
(flow/spare_hold.tcl). ``make measure-spares`` checks the result on both
routed levels.

First build: spares inside the chains
-------------------------------------

The first build stitched the spare flip-flops into the chains by location,
like every other flip-flop. Both levels built through the tree (the hook
found 16 spare clock gates on the tree and 32 flip-flops behind them) and to
GDS, and the measurement passed. Sign-off failed the tile on two checks::

    ERROR equiv        4 of 5 items passed, 51 s
            error registers: 16 of 2506 registers' next states are undecided: spare_0_0_flop_1, ...
    FAIL  constrained  17 of 19 items passed, 306 s
            fail endpoints/func: 16 endpoints are unconstrained: ab_out[120]$_DFF_P_/SI, ...
            fail endpoints/shift: 16 endpoints are unconstrained: ab_out[120]$_DFF_P_/SI, ...

Equivalence. A spare flip-flop has no partner in the synthesized netlist and,
in functional mode, holds the value that it powered up with. The second
flip-flop of each cluster fed a functional flip-flop's scan input, so it
counted as seen by the design, and its constant value was undecided. The
first one fed only the second and was not a compare point. With the output of
``spare_0_0_flop_1`` taken off its successor's scan input in a copy of the
layout, that register left the compare points (2,505 registers) and the
other 15 stayed undecided, which shows the path. The spare flip-flops now
close each chain, in a sweep of their own (flow/scan_stitch.tcl, and the
strip's clock-gate order in flow/top_scan_order.tcl keeps the spare groups
last). Their value then reaches only the scan outputs, which the
equivalence check leaves out.

Timing. The 16 endpoints were the scan inputs after each cluster's second
flip-flop, in both modes. In functional mode the spare flip-flops take no
clock edge, which the check allows when another mode times the paths. In
shift mode, with ``scan_en`` high, the timer still took the spare gates as
closed. In a session of sign-off's libraries and the shift constraints:

======================= =========== ========================
pin                     logic value with the enable held at 1
======================= =========== ========================
``spare_0_0_gate/ENA``  0           1
``spare_0_0_gate/SE``   1           1
``spare_0_0_gate/GCLK`` 0           X (clock passes)
spare link hold         not timed   +36.2 ps (SS), next link +58.8 ps
======================= =========== ========================

The gate passes the clock whenever its test enable is high, so the timer's
constant is wrong in shift mode and left the spare links untimed, in the
flow's own sessions of the same timer as well. Every mode's constraints now
hold the spare gates' enables at 1 for the timer. In shift mode that is the
gate's behaviour. In functional mode it times links that never switch, and
it puts the spare flip-flops' scan links into the tile's timing views, which
serve both modes at the top. The clock figures of the functional mode leave
the spare flip-flops out, since they take no edge there.

Development build
-----------------

With both fixes (commits abf5323 and 9ecafeb, the views' change for the
block-view reading), both levels were built again in one build folder and
signed off.

======================================== ================ =================
figure                                   release 1.3      development build
======================================== ================ =================
tile sign-off                            PASS             PASS but the
                                                          record (exceptions
                                                          4, recorded 2)
tile setup at SS, hold at FF             +23.3, +8.9 ps   +17.7, +8.4 ps
tile power at TT                         6.337 mW         6.412 mW
tile cell area (sign-off)                2,465.6 um2      2,508.9 um2
tile timed endpoints                     10,678           10,742
spare links, hold at FF in shift mode    --               +11.7 ps worst
                                                          of 34
top sign-off                             PASS             PASS but the
                                                          record and the
                                                          tile's verdict
top setup at SS, hold at FF              +52.3, +9.2 ps   +72.8, +7.6 ps
strip power at TT                        6.25 mW          6.31 mW
block power at TT                        107.65 mW        108.90 mW
reach, tile and strip                    --               15.69 um, 24.03 um
spares' share of cell area               --               1.33% tile, 1.40%
                                                          strip
======================================== ================ =================

The spare clusters and the longer chains move the placement around them.
The tile's worst setup path, in the column path's running adder, lost 5.6 ps
at sign-off (+23.3 to +17.7 ps), and with the reserved M7 tracks filled it
reads +8.3 ps after its clock movement (release 1.3: +12.8 ps), still above
zero; the tile keeps more than the 10 ps that review case V4 asks of its
sign-off setup.

The tile draws 0.075 mW more than release 1.3. By sign-off's power of each
instance, the spare cells themselves take 0.006 mW (the clock gates' clock
pins), the clock tree's buffers 0.047 mW more, because sixteen more sinks
stand on the grid away from the register groups, and the repair's buffers
0.013 mW more. With sixteen tiles the block gains 1.25 mW and stays under its
goal of 110.0 mW.

``make spare-power`` gives what the spares cost on their own at each level:

========================================== ============= =============
figure, 240 spare cells of one level        tile          strip
========================================== ============= =============
leakage at TT                              0.242 uW      0.242 uW
leakage at SS                              2.482 uW      2.482 uW
clock gates and flip-flops, shift, TT      5.491 uW      5.339 uW
clock gates and flip-flops, shift, SS      5.283 uW      5.150 uW
all spares, shift, TT                      7.335 uW      7.179 uW
all spares, functional, TT, workload       5.669 uW      5.656 uW
========================================== ============= =============

In shift mode the timer's default activity is used (clocks at their rate,
data at a tenth), because no shift workload is simulated. In functional mode
the figure is sign-off's, on the workload, and is almost all the clock gates'
own clock pins, which take the tree's edges whatever their enable.

The tile's utilization, counted as the floorplan rules check counts it (every
instance but fill over the core), is 57.0% at the floorplan, where no spare
stands yet, 59.3% after global placement (58.5% without the spares) and
63.2% in the final layout (62.3% without). Synthesis gives the same netlist
at 2, 4, 8 and 12 threads, so the floorplan figure has no spread between
runs (specification, Floorplan).

The measurement's bad inputs, built from the placed tile, are both caught:
a layout with the cluster ``spare_1_2`` removed fails on "spare clusters in
the tile: 15", and one with ``spare_2_1_nand_0/A`` taken off its tie cell
fails on "spare inputs not held by a tie cell of their cluster in the
tile: 1".

Not covered here: no change in metal has been made with the spares, so the
routing method for one (integration notes, Spare cells and changes in metal;
review case W4) has not been run.
