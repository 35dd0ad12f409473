Top: M7 hold margin per register
================================

The routed top's last hold repair gave every register whose data or scan
input lay on a net with M7 wires 0.2 ps of hold uncertainty for each um of
M7, up to 16 ps more. The rate was fitted to one scan link of release 1.2.
On the 1.000 ns build of b068e8c it marked 2,125 registers, the repair added
1,399 hold cells, and the strip's hold cells took 7.40% of its cell area
against the limit of 8%. The same repair took 1,402 of its cells in RVT
(1,364 of them HB1xp67), which every other repair bars.

Cause and fix
-------------

The rate stood for a loss that differs from net to net. Before the repair,
the routed top is now extracted with and without a wire on every reserved M7
track, by the scripts of ``make m7-filled``, and the flat design with the
routed tile is timed at FF on both sets (data nets' coupling to the filler
wires at factor 0, clock nets' at factor 1). Each strip register's drop in
worst hold slack becomes its extra hold uncertainty for that repair alone.
The clock movement that the check bounds separately stays covered by the
repair's 10 ps aim. The margins go to ``5_2_route_m7_hold.txt`` in the
flow's reports::

    m7 hold: 777 of 4351 strip registers lose hold slack at FF with the held tracks filled, at most 12.86 ps
    register                                 plain    filled  margin
    u_strip.ab_ctl_out[31]$_DFF_P_           45.46     32.60   12.86
    u_strip.u_drain_buffer.g_entry[7].g_segment[0].segment_q[25]$_DFF_P_
                                             20.80     11.14    9.66

Of the 777 registers, 432 lose 1 ps or more and 16 lose 5 ps or more. Paths
into the tiles lose at most 1.9 ps against more than 80 ps of slack, so they
get no margin.

The flow's detailed routing step sets no barred cells, so the repair saw
every cell of the kit. The hook now bars the flow's list and frees only the
LVT HB cells of ``HOLD_CELLS``, as the other hold repairs do.

Results
-------

All three builds share one tile and one global-routed top. The route stage
was run again from that database for the two later columns. Flow figures
are from ``build/top/notes``. The m7-filled check ran with the flow's final
netlists, since no sign-off run had written its own.

========================================== ============== ============== ==============
figure                                     fitted rate    per register,  per register,
                                           (b068e8c)      RVT allowed    LVT HB cells
                                                          (c6187c3)      (ed4ca2a)
========================================== ============== ============== ==============
registers given a margin                   2,125          777            777
largest margin                             16.0 ps        12.86 ps       12.86 ps
routed repair: hold cells added            1,399          297            293
strip hold cells                           2,552          1,450          1,446
strip hold cells, RVT                      1,402          302            0
hold cells' share of the strip's area      7.40%          4.84%          4.83%
strip cell area                            2,408.0 um2    2,343.2 um2    2,343.1 um2
setup at SS, final (flow)                  +20.5 ps       not run        +21.0 ps
hold at FF, final (flow)                   +10.1 ps       not run        +10.1 ps
m7-filled: hold at FF, tracks filled       +9.4 ps        not run        +9.4 ps
m7-filled: hold at FF with clock movement  +2.5 ps, pass  not run        +4.3 ps, pass
m7-filled: largest clock shift at FF       4.3 ps         not run        4.2 ps
m7-filled: hold at SS with clock movement  +12.8 ps, pass not run        +9.6 ps, pass
========================================== ============== ============== ==============

The middle column was taken from the route stage's database, before fill.
The worst hold path at FF with the tracks filled now lies inside tile
(3, 1), which the top's repair does not reach::

    PASS hold at FF with filled M7 tracks (data x0, clock x1): worst slack +4.3 ps with each path's clock shift,
      on u_tile_3_1/u_col_path.g_column[0].u_running_adder.sum[19]$_DFF_P_/CLK
      to u_tile_3_1/u_col_path.g_column[0].u_running_adder.stage_1_total[19]$_DFF_P_/CLK (+9.4 ps less 5.2 ps), limit 0
    PASS hold at FF, the paths beyond the 2000 listed: slack from +12.1 ps less twice the largest clock shift 4.2 ps is +3.6 ps, limit 0

A step that cannot run stops the flow
-------------------------------------

Every sub-run of the margin step stops the detailed routing stage when it
fails, and so does a slack table with a line that is not understood or a
timing session with unannotated drivers. To show it, the route stage was run
with a stand-in for ``openroad`` ahead on the path, which ran the real
extraction and then cut the top's unfilled parasitics at their 100th ``*RES``
line::

    FAIL .../5_2_route_m7_hold/mxu_unfilled.spef: the file ends inside its header or a net
    Error: detail_route.tcl, 73 m7 hold: mxu_plain.spef.log failed (child process exited abnormally), see .../5_2_route_m7_hold/mxu_plain.spef.log
    make: *** [tools/top.mk:31: .../5_route.odb] Error 2

The timing session alone, given the top's hold set cut after 5,000 nets,
ends with ``6230 loaded drivers have no parasitics`` and exit status 1.

Not run
-------

Sign-off was not run on these builds, and the m7-filled check was not run on
the middle column.
