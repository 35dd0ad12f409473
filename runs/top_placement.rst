Top placement
=============

The top was placed with the sixteen tiles as fixed blocks, timed by a view
of the placed tile at SS, and the strip's cells along the west edge. All 541
signal ports lie on the west edge.

The first run's worst path was the scan enable, which the flow constraints
left free so that shift paths get hold repair. At the functional period it
missed by 168 ps. scan_en changes only between shift and capture under the
10 ns shift clock, so the flow constraints give its paths a multicycle of 9,
with that reason written beside it. Sign-off holds scan_en at 0 in the
functional mode and times shift at 10 ns.

================================= ============ ===========
figure                            first run    this run
================================= ============ ===========
setup WNS at SS                   -168 ps      +230.8 ps
setup TNS at SS                   not read     0
hold WNS at FF (before repair)    not read     -2.7 ps
================================= ============ ===========

::

    Startpoint: op_type[1] (input port clocked by mx_clk)
    Endpoint: u_strip.st_busy$_DFF_P_
                             230.8   slack (MET)

Not run: clock tree, routing and the flat timing across the hierarchy.
