First synthesis and the lane count
==================================

The tile and the strip were synthesized at the slow corner with LVT and SLVT
cells and the 1.111 ns clock, before scan insertion, to count cells against
the plan's estimates and to set ``LANES_PER_TILE``.

=================== ============ ========= ============ ==========
block               cells        registers clock gates  estimate
=================== ============ ========= ============ ==========
tile, 4 lanes       15,186       2,354     49           28,000
strip, 4 lanes      7,788        3,934     49           17,000
tile, 2 lanes       7,691                               
strip, 2 lanes      4,847                               
=================== ============ ========= ============ ==========

With the registers kept by the synthesis tool's policy, the tile later came to
14,584 cells and 1,998 um2 (2,489 registers), and the whole block to about
241,000 cells against the 465,000 of the plan. Four lanes a tile, the larger
legal value, comes nearest the estimate, so ``LANES_PER_TILE`` stays at 4. The
tile is about half the planned size because its adders synthesize to fewer
cells than the plan assumed, and the die shrank with it (313.092 x 285.39 um
against about 382 x 352 um).

The two-lane variant was also synthesized (7,431 cells, 1,027 um2) and passes
all eleven bench runs at 30.43 products a cycle against its goal of 29.44
(``make variant-2``).
