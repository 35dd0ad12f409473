Top: clock tree, routing and sign-off timing and layout
=======================================================

The top was taken from placement to a routed, filled GDS with the tile's GDS
merged in, on the routed tile's views. Three sign-off runs of
``--only timing,layout`` were made on it.

Clock tree
----------

The ``mx_clk`` pin drives a root buffer and a tree along the strip's east
side to one node in each horizontal channel. From there a tree runs along
each channel to a leaf buffer under each tile's clock pin: 36 buffers on 7
levels, 1,705 um of M6 and 337 um of M5, none on M7. The strip's registers
(4,351 sinks behind 49 clock gates) hang on a tree of their own behind eight
delay buffers, which match them to the tile pin arrival plus the tile's own
insertion.

============================== ========= ========= ==========
figure (extracted)             SS        FF        budget
============================== ========= ========= ==========
tile pin arrival               244 ps    160 ps
skew between tile pins         7.0 ps    5.2 ps    20 ps
tile insertion (tile view)     124 ps    77 ps
strip mean arrival             384 ps    227 ps
strip minus array              +15 ps    -10 ps    50 ps
skew over tiles and strip      34 ps     25 ps     100 ps
============================== ========= ========= ==========

Failures and fixes
------------------

* Run 1 failed hold on one endpoint at every corner and in both modes:

  ::

      fail hold/func/FF: -0.004294 ns (at least 0), op_data[2] to
        u_strip.u_op_port.second_data[2]$_DFF_P_/D; 1 of 13127 endpoints miss

  The flow's estimated wires read that path positive; extraction moved it.
  A repair on the routed, extracted layout took the worst hold from -6.3 to
  +2.5 ps, and runs 2 and 3 pass.
* Global routing first overflowed, because repair had added 10,244 buffers
  against crosstalk, which no limit asks for. Those cures are turned off.
* Hold cells first came to 8.4 to 11% of the top's cell area, over the 8%
  budget. Repair now mends only the endpoints that miss, the input ports may
  use the HB delay cells, and the strip's scan chains are ordered by clock
  gate, which cut the drain buffer's shift-path hold cells from 1,334 to 4.
  They are now 5.9%.
* Detailed routing could not reach the tiles' north and south M5 pins
  (DRT-0073), because the tile LEF's obstructions reach 23 nm past its
  outline. The top reads a copy clipped to the outline.

Figures
-------

============== ========= ===== ========= ======== ===== ======= ==========
stage          WNS (ps)  TNS   hold (ps) overflow DRC   cells   area (um2)
============== ========= ===== ========= ======== ===== ======= ==========
place          +153.3    0     -2.2      -        -     -       -
clock tree     +92.1     0     +2.7      -        -     11,891  2,343
global route   +132.4    0     +2.3      0        -     12,000  2,352
final          +125.7    0     +2.5      -        0     12,000  2,352
sign-off, SS   +133.1    0     +2.25 FF  -        0     12,536  2,376
============== ========= ===== ========= ======== ===== ======= ==========

Sign-off run 3 passed placement, electrical, parasitics, corners, slack,
grid, macros, exceptions, clocks, constrained, sdc, power, routing and ir
(0.59%, with the tile's power not yet counted). SLVT is 0.4% of the top's
cells, and none of the 24,692 M7 shapes lies on a reserved track.

Not run here: the decks (DRC and LVS), levels, and the function and logic
groups on this layout, and the flat timing across the hierarchy.
