Tile placement: the north input
===============================

The first placement of the tile met setup at SS with +55.1 ps, but the second
worst path ran from a tile input into its first register:

::

    col_in[25] -> u_col_path.column_in_q     +57.4 ps   (about 25 logic levels)

The column maximum was taken on the way into the north input register, so the
compare sat between the port and the register. The path used about 670 of the
726 ps that the tile port budgets give the receiving tile, and it broke the
rule that every tile input reaches registers first, on which the neighbour
budgets rest.

The fix registers ``col_in`` first, takes the maximum against the tile's own
pair maximum one stage later, and lets the maximum bypass the running adder
into the south output register, which keeps three cycles a tile for both
column beats. The bench and the unit benches pass unchanged.

================================= ========== ==========
figure                            before     after
================================= ========== ==========
setup WNS at SS                   +55.1 ps   +47.9 ps
setup TNS at SS                   0          0
worst input-to-register logic     ~670 ps    one mux
hold WNS at FF (before repair)    -79.9 ps   -80.4 ps
================================= ========== ==========

The worst path is now inside the accumulate loop's add stage (E2):

::

    Startpoint: g_lane[0].u_lane_odd.u_adder.e1_aligned[18]$_DFF_P_
    Endpoint: g_lane[0].u_lane_odd.u_adder.e2_total_zero$_DFF_P_
                                999.5   data arrival time
                               1047.4   data required time
                                 47.9   slack (MET)

Hold at FF is negative before clock-tree synthesis by design: the tile's input
hold budget is -72 ps, so the tile pads its own inputs in hold repair, which
this run did not reach.
