Review case S1: timing with the reserved M7 tracks filled
=========================================================

Every third M7 track over the die is kept free for the chip's L2 request
wires, and every M7 wire of the top runs beside one of them. Sign-off extracts
the layouts with those tracks empty. ``make m7-filled`` puts a
minimum-width wire on each of the 1,631 reserved tracks of the top and the
331 over the tile, extracts both levels with every coupling capacitance kept,
and times the block flat: coupling to the L2 wires twice for setup and not at
all for hold, clock nets at factor 1, and each of the 2,000 worst paths of a
check less the worst movement of its own clock pins between clock factors 0
and 2 (the bound is derived in the specification, section Reserved M7
tracks).

Runs
----

The layouts are those of the clean ``make signoff`` run at 430332d. The
first run is that run's own step; the second is the same check after the fix
below, on the same layouts and extractions.

::

    mxu       1631 filler nets, coupling to them 3185.8 fF on 3418 data nets and 46.3 fF on 248 clock nets
    mxu_tile   331 filler nets, coupling to them 117.2 fF on 2120 data nets and 7.9 fF on 85 clock nets
    clock shift at SS: largest 4.7 ps over 45231 clock pins
    clock shift at FF: largest 2.7 ps over 45231 clock pins

=============== ========== ========== ===================== =====================
check           tracks     tracks     first run (430332d)   after the fix
                empty      filled     worst, with clock     (b661323)
                                      movement
=============== ========== ========== ===================== =====================
setup at SS     +22.9 ps   +22.7 ps   +17.5 ps, pass        +17.5 ps, pass
hold at SS      +14.0 ps   +17.3 ps   -5.8 ps, FAIL         +13.4 ps, pass
hold at FF      +6.4 ps    +6.0 ps    +4.3 ps, pass         +4.3 ps, pass
=============== ========== ========== ===================== =====================

The "tracks empty" and "tracks filled" columns are the worst register-to-
register slack of the flat timing with this check's own extraction. The paths
beyond the 2,000 listed keep +47.2 ps (setup at SS), +23.3 ps (hold at SS)
and +6.1 ps (hold at FF) after twice the largest clock movement.

Failure and fix
---------------

The first run failed hold at SS on the input path from ``op_data[2]`` to
``u_strip.port_mode_q[2]`` (-4.6 ps, less 1.1 ps of clock movement). The
constraints place every port budget at the clock pin nearest the mean arrival
of the block's own registers. Sign-off times the top with the tiles as
blocks, so its mean is the strip's, 403.4 ps at SS; this check's flat session
took the mean over all 45,215 flip-flops, 375.1 ps, and so read every input
hold path about 28 ps short. The check now reads the port budgets again
behind the parasitics, against the strip register nearest the strip's mean,
and the same path reads +14.6 ps with the tracks filled, against sign-off's
+14.3 ps with them empty. No path of the design needed a change.

Bad inputs
----------

``make m7-filled-tests`` (run at 4ba4026 on the earlier layouts of 75cb21b)
fails as it must on an M7 wire drawn on a reserved track, on a parasitics line
that cannot be parsed, on a parasitics file cut inside a net, on setup with
200 times the coupling (-24,450 ps) and on clock arrivals moved by 500 ps
(-470.7 ps). The port-budget change came after that test run.

Not covered
-----------

The tile's M6 under the top's own M7 wires is counted by neither level's
extraction, here or in sign-off. No router trial of an L2 wire over the block
was made.
