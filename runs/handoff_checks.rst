Hand-off checks
===============

These runs check the hand-off files as the core's integration reads them:
constraints that source nothing, the block's Liberty views, an L2 routing
trial over the block's abstract and the tile's TT view. They ran at commit
87f4efe on the layouts, views and sign-off outputs of the release 1.0 build
(eccbf1f, runs/release.rst), which later commits leave unchanged. The same
checks then ran in the release 1.0.1 build (runs/release.rst).

Constraints
-----------

The project's constraints take their port budgets from the sign-off
command's ``at_mean_arrival``, which no other machine has. ``make handoff-sdc``
loads each routed level at SS, TT and FF in one OpenROAD session, with the
parasitics read before the constraints as sign-off reads them, and writes the
constraints again with the chosen flip-flop as ``-reference_pin``. The first
attempt read the parasitics after the constraints. Its flip-flop was picked
on unloaded wires and lay 3.5 ps early at FF, and every port slack came out
3.2 to 3.7 ps off sign-off's. A second fault showed in shift mode only: with
the kit's libraries as they are, OpenSTA passes no clock through a clock gate
whose SE is held at 1, and the shift-mode hold slacks read up to 10.8 ps
better than sign-off's, with the gated flip-flops untimed. The sessions now
read copies of the sequential libraries without the clock gates' arc
condition, as sign-off does.

``make handoff-sdc-check`` then compared 32 worst slacks (setup and hold, to
registers and to outputs, both levels, both modes, SS and FF) with sign-off's
report::

    PASS mxu setup/func/SS: +88.60 ps against sign-off's +89.32 ps, difference -0.72 ps, margin 1 ps
    PASS mxu hold/func/FF: +6.08 ps against sign-off's +6.13 ps, difference -0.05 ps, margin 1 ps
    PASS mxu_tile setup/func/SS: +23.79 ps against sign-off's +23.79 ps, difference +0.00 ps, margin 1 ps
    PASS mxu_tile hold/func/FF: +6.50 ps against sign-off's +6.43 ps, difference +0.07 ps, margin 1 ps
    compared 32 worst slacks, 0 failures

The largest differences (+0.71 and -0.72 ps) are at SS, where sign-off picks
its reference flip-flop at that corner alone. ``make handoff-sdc-tests``, with
the ``op_ready`` budget 20 ps larger, failed as it must (``output_setup`` at SS
-19.29 ps off).

Block views
-----------

``make block-view-match`` times the block's Liberty view in a wrapper and the
routed block flat, with the same constraints, at SS, TT and FF in both modes,
twelve sessions in 10 min 19 s. View slack less flat slack, in ps:

====== ========================================= =========================================
corner most optimistic (limit +10)               most pessimistic (limit -15)
====== ========================================= =========================================
SS     +7.9, earliest clock to dr_data[60]       -9.7, latest clock to dr_data[246]
TT     +5.3, earliest clock to dr_data[246]      -6.2, latest clock to dr_data[60]
FF     +4.1, hold at scan_in[0]                  -4.5, latest clock to dr_data[60]
====== ========================================= =========================================

Shift mode gives the same figures. Against the flat block on the layout tool's
own parasitics, the SS view reads within -3.9 and +0.6 ps, so the spread above
is mostly the difference between the two extractions (-9.5 to +8.1 ps on the
port slacks). Views written in shift mode differed from the functional ones
only in their names and by 0.002 ps of minimum period, so only the functional
views are handed over. ``make block-view-match-tests`` caught an arc moved by
20 ps, the FF view given as the SS one, a lost pin, a pin without arcs and a
table line that cannot be read.

The views' own session reports +2.1 ps of hold at FF, against sign-off's
+6.1 ps. Taken apart one difference at a time on op_valid to
``u_strip.u_op_port.head_valid``: no driving cell costs 2.1 ps, the flow's
extraction gives 1.2 ps back, and the reference flip-flop, picked before the
session reads its parasitics, costs 3.7 ps. The Liberty arcs do not depend on
the budgets, so the views are not affected.

L2 routing trial
----------------

``make l2-trial`` places the block's abstract in a die 2.304 um larger on
every side and routes one net on each of the 1,631 reserved M7 tracks from the
south edge to the north edge::

    l2_trial: 1631 nets, 1631 routed, 1631 on their track, 1631 connected, 0 router violations, 0.7 s

With an M7 obstruction moved onto one reserved track (``make l2-trial-tests``)
the router swapped two nets through M6 in the margin, with no violation, and
the trial failed on the track rule (1,629 of 1,631 on their own track). The
tools' notes give the router settings and OpenROAD's failures at this step.

Tile views at TT
----------------

``make view-match`` now also times the tiles at TT, for hold on the 48
neighbour pairs, in 8 min 55 s for all three corners::

    PASS hold at TT: the view reads from -18.8 ps (turn u_tile_0_3 to u_tile_0_3, +193.8 ps against +212.6 ps) to +5.2 ps (tile_to_strip u_tile_3_0 to strip, +26.8 ps against +21.6 ps), margins +10 and -40 ps

The SS and FF lines are unchanged. Setup was then compared at SS only.

Tile views, setup at TT and FF
------------------------------

After release 1.1, ``make view-match`` times setup as well as hold at every
corner. It ran on the development build of the ECO's layout, whose sign-off
figures equal release 1.1's, through ``make eco-checks`` with only the
view-match step and a folder of its own, in 11 min 24 s::

    PASS setup at TT: the view reads from -23.8 ps (turn u_tile_0_3 to u_tile_0_3, +762.5 ps against +786.3 ps) to +3.3 ps (strip_to_tile strip to u_tile_3_0, +717.8 ps against +714.5 ps), margins +10 and -40 ps
    PASS setup at FF: the view reads from -18.7 ps (turn u_tile_0_3 to u_tile_0_3, +839.7 ps against +858.4 ps) to +2.6 ps (strip_to_tile strip to u_tile_3_0, +813.0 ps against +810.4 ps), margins +10 and -40 ps

The other four lines equal release 1.1's. As at SS, the views read
pessimistic between tiles (-7.3 to -5.2 ps at TT, -5.3 to -3.5 ps at FF) and
most on the scan turns. Release 1.1's own run compared setup at SS only.

Bad inputs on the current layouts
---------------------------------

The bad-input runs of the earlier checks last ran on the layouts of 75cb21b.
On the release layouts each failed as it must:

============================ ===========================================================
target                       caught
============================ ===========================================================
``m7-filled-tests``          an M7 wire on a reserved track, an unread parasitics line,
                             a parasitics file cut inside a net, a clock shift of 500 ps,
                             setup with 200 times the filler coupling (313 s)
``check-block-lef-tests``    M7 fully obstructed, wide stripes, a shape past the edge, a
                             pin on the wrong layer, no M9 supply pin (10 s)
``view-match-tests``         the tile's FF view timed at SS (17 s)
============================ ===========================================================
