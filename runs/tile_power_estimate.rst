Tile power before detailed routing
==================================

Power changes in the tile are ranked at the clock tree or global route,
before detailed routing, and not at sign-off. The estimate reads the
workload's activity from a simulation of the placed netlist, as sign-off does
from the final one, and times the stage's database at TT with the functional
constraints and the neighbours' drivers.

``make tile-activity`` writes the placed tile's netlist and runs it as all
sixteen tiles of the top in the testbench, with the RTL for the strip and the
kit's cell models without delays (``+test=workload +period_ns=1.111``). The
bench must pass. The nets of ``u_tile_0_0`` and the pins of its cells go to
``build/power/tile/activity.vcd`` (174 MB), one value a signal at each time
step, so steps within one instant make no transition.

``make tile-power-estimate POWER_STAGE=place|cts|grt|final`` reads that file
onto the stage's database and writes ``instances.tsv``, in sign-off's
columns, and ``summary.txt`` to ``build/power/tile/STAGE``. Wires are
estimated from the placement at place and cts, and from the global routes at
grt and final. Before the tree the clock stays ideal, so the place figures
lack the tree.

Calibration
-----------

The tile was built from this branch with ``make tile-final tile-views
NUM_CORES=4`` (64 s) and has exactly the instances and cells of release 1.1's
sign-off table (34,777). Sign-off's figures are release 1.1's at TT, on the
extracted parasitics of the routed tile and the final netlist's activity.

============== ========= ========= ========== =========================
class (mW)     sign-off  estimate  difference estimate with sign-off's
                         at final             extracted parasitics
============== ========= ========= ========== =========================
total          6.4186    6.5545    +2.1%      6.4291 (+0.16%)
clock          1.2212    1.2741    +4.3%      1.2232
sequential     2.8655    2.8832    +0.6%      2.8671
combinational  2.3319    2.3972    +2.8%      2.3389
leakage        0.0254    0.0251    -1.2%      0.0251
internal       4.0232    4.0350    +0.3%      4.0287
switching      2.3700    2.4944    +5.2%      2.3753
============== ========= ========= ========== =========================

The last column is a one-off run of the same script with release 1.1's
extracted TT parasitics read in place of the estimate. It lands 10 uW above
sign-off, so the activity and the power model agree with sign-off's, and the
+2.1% at final is the wire estimate from the global routes, which gives more
capacitance than the extraction. It shows in switching power (+5.2%), while
internal power moves 0.3%. The clock class gains 53 uW. By cell, the buffers
gain 57 uW, the flip-flops 18 uW and the clock gates 11 uW.

About half of the 10 uW that remain comes from the 1,830 nets added after
placement (hold, repair and tree buffers), whose drivers take propagated
activity. With the final netlist simulated in place of the placed one, every
net's driver takes its activity from the file, and the final estimate is
6.5490 mW, 5.5 uW lower. Leakage reads 0.3 uW low with either activity, a matter of the high
times read from the file, which was not traced further.

Earlier stages
--------------

========= =========== ======== ======= ========== ============= ======== ======== ==========
stage     parasitics  clocks   total   clock      sequential    comb.    leakage  nets from
                               (mW)    (mW)       (mW)          (mW)     (mW)     simulation
========= =========== ======== ======= ========== ============= ======== ======== ==========
place     placement   ideal    5.3855  0.2678     2.9237        2.1940   0.0273   16,420
cts       placement   tree     6.4606  1.2652     2.8797        2.3157   0.0248   16,204
grt       global      tree     6.5545  1.2741     2.8832        2.3972   0.0251   16,204
          routes
final     global      tree     6.5545  1.2741     2.8832        2.3972   0.0251   16,204
          routes
sign-off  extracted   tree     6.4186  1.2212     2.8655        2.3319   0.0254   all
========= =========== ======== ======= ========== ============= ======== ======== ==========

At cts the estimate is +0.7% on the total (clock +3.6%, sequential +0.5%,
combinational -0.7%). The placement estimate gives less wire capacitance than
the global routes, and the 310 buffers of the repair after global route are
not yet placed. At grt and final the netlist and the global routes are the
same, so the two figures are equal; detailed routing changes only the wires,
which the estimate does not read. A fix is judged by the difference between
two layouts at one stage, and both stages come within 2.1% of sign-off on
the total and within 5% on every class.

The nets are counted by the source of their driver's activity. At cts,
16,204 take it from the simulation, 109 clock-tree nets take the clock's, and
1,520 nets of buffers added after placement take propagated activity (1,830
at grt and final).

Run times on 4 threads: the netlist and the simulation 103 s, the estimate 12
to 13 s at any stage, most of it reading the activity file.

Bad inputs
----------

The estimate stops with a non-zero exit and removes its outputs where the
activity cannot be trusted:

================================================ ===================================================
input                                            message
================================================ ===================================================
``POWER_ACTIVITY=build/power/tile/missing.vcd``  activity file build/power/tile/missing.vcd is missing
``POWER_SCOPE=mxu_tb/dut``, which matches no net no net of the design took activity from
                                                 build/power/tile/activity.vcd under scope mxu_tb/dut
``POWER_SCOPE=mxu_tb/dut/u_tile_3_3``            [ERROR STA-0800] build/power/tile/activity.vcd the
                                                 file has no scope mxu_tb/dut/u_tile_3_3
the simulator's own activity file (SAIF), which  only 308 of 17835 nets took activity from ... under
names nets but not cell pins                     scope mxu_tb/dut/u_tile_0_0
``POWER_STAGE=route``                            POWER_STAGE must be place, cts, grt or final, not
                                                 'route'
================================================ ===================================================

Not covered
-----------

The simulation runs without cell delays, as sign-off's does, so glitch power
is left out of both. Only the workload test is read, and only ``u_tile_0_0``.
The place figures leave out the clock tree and are not compared with
sign-off.
