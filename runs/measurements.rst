Own measurements on the signed-off layouts
==========================================

``make measure`` ran on the routed tile and the routed top of commit
75cb21b, with the netlists and parasitics that sign-off extracted in its
whole runs (build/signoff/mxu and build/signoff/mxu_tile). Every check
passed. The flat timing reads both levels' netlists, the top's SPEF and each
tile instance's SPEF by path, one corner a session, with propagated clocks.

::

    PASS setup at SS on 48 neighbour pairs: worst slack +383.0 ps, limit 0, u_tile_1_0 to u_tile_2_0
    PASS hold at SS on 48 neighbour pairs: worst slack +24.9 ps, limit 0, u_tile_1_0 to strip
    PASS hold at FF on 48 neighbour pairs: worst slack +18.6 ps, limit 0, u_tile_1_0 to strip
    PASS setup at SS on every register-to-register path: worst slack +38.1 ps, limit 0
    PASS hold at FF on every register-to-register path: worst slack +4.2 ps, limit 0
    insertion delay at SS over 45215 flip-flops: mean 370.9 ps, min 359.5 ps, max 398.6 ps
    PASS skew over every flip-flop of the tiles and the strip at SS: 39.2 ps, limit 100 ps
    PASS skew between the 16 tile clock pins at SS: 3.9 ps, limit 20 ps
    PASS strip flip-flops outside the array's arrivals at SS: 21.9 ps, limit 50 ps
    PASS hold cells' share of cell area over the block (16 tiles and the strip): 5.34%, limit under 8%
    PASS SLVT share of cells in the strip: 0.1% (19 of 12799), limit 35%
    PASS M7 shapes on held tracks: 0, limit 0
    PASS neighbour nets longer than the channel width plus 4 um: 0 of 4644, limit 0

The same scripts on the first routed top (before the strip's boundary cells
were placed) passed flat timing and skew but failed the neighbour rule on the
nets between the strip and column 0 (runs/top_boundary.rst). Each script was
seen to fail on a bad input built by tests/measure.

Not measured by a script of the project: clock slew at every clock-tree pin,
because no constraint limits clock slew (sign-off's own clock slew check
passes), and timing with the reserved M7 tracks filled.
