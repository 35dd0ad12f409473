Hand-off views and their checks
===============================

The hand-off now holds the block's own LEF abstract and Liberty at SS, TT and
FF besides the tile's views, and the tile LEF that it holds is the one that
the top read. The figures are from the clean ``make signoff`` run at 430332d.

One tile LEF
------------

The tile's abstract bloated the obstructions of every layer 23 nm past its
north and south edges, over the M5 pins there, and the top's router found no
way into those pins (DRT-0073). The top used to read a clipped copy while the
hand-off copied the unclipped file. The view script now clips the obstructions
to the outline when it writes the LEF, and the top, sign-off and the hand-off
read that one file.

Block views
-----------

``flow/block_views.tcl`` extracts the routed top and writes its Liberty in a
session for each corner, with the tiles timed by their own views of that
corner and the constraints read without their driving cell. At SS it also
writes the abstract, rewritten so that every shape lies inside the outline,
M7 is obstructed only on the block's own tracks (one wire wide, 3,261
stripes), and M8 and M9 carry the supply straps as VDD and VSS pins.

::

    views: 3261 M7 obstruction stripes, the held tracks kept clear over 0.096 um
    views: 12 shapes clipped to the outline
    block views at ss: setup_wns_ps 103.9 hold_wns_ps 7.1 strip_clock_insertion_ps 397.3
    block views at ff: setup_wns_ps 319.5 hold_wns_ps 2.1 strip_clock_insertion_ps 236.3

The views come from the flow's own extraction, so their hold at FF (+2.1 ps)
is not sign-off's (+6.1 ps), and the block's Liberty has no check of its own.
A single M7 stripe between two held tracks was not used, because the kit's
spacing table asks 0.072 um beside a shape wider than 0.032 um, which would
close the held track to the chip's router.

Block LEF rules
---------------

``make check-block-lef`` holds the abstract to the routed top:

::

    PASS the abstract is a block with the die's outline, 313.092 x 285.39 um
    PASS every obstruction and pin lies inside the outline
    PASS all 541 signal pins lie on the west edge, on M4 and M6 as the routed top places them
    PASS M1 to M6 obstructed over the whole outline
    PASS no M7 shape on or beside any of the 1631 held tracks
    PASS all 3261 M7 tracks of the routed top are obstructed over the whole height
    PASS pin VDD on M8 and M9: 64 of the routed top's straps, 240 feed points, all under the pin and none under an obstruction
    PASS pin VSS on M8 and M9: 64 of the routed top's straps, 240 feed points, all under the pin and none under an obstruction

``make check-block-lef-tests`` made five spoilt copies (M7 obstructed over the
whole die, wide M7 stripes, an obstruction past the edge, a pin on another
layer, no M9 supply pin), and the check failed on each with the expected line;
the stock abstract also fails. That test ran on the earlier layouts of
75cb21b.

Tile views against flat timing
------------------------------

``make view-match`` times the top's neighbour pairs with the tiles as their
Liberty views and again flat, at SS and FF, and compares the worst slack of
each pair. Liberty slack less flat slack:

=============== ================== ================== ============
check           tile to tile       strip and tiles    scan turn
=============== ================== ================== ============
setup at SS     -10.4 to -7.5 ps   -5.2 to +3.8 ps    -32.8 ps
hold at SS      +1.3 to +3.5 ps    -3.8 to +6.8 ps    -25.3 ps
hold at FF      +0.4 to +1.9 ps    -1.6 to +3.8 ps    -15.2 ps
=============== ================== ================== ============

The optimistic side, which could hide a miss, is held to 10 ps and reads at
most +6.8 ps. The run failed at first on the scan turn's setup, 32.8 ps
pessimistic against the 30 ps then allowed: both registers of a turn lie in
one tile, where the flat timing credits the clock path that they share and no
Liberty cell can. The pessimistic side is now allowed 40 ps. The bad-input
test, the fast view timed at the slow corner, fails at +311.2 ps optimistic
(run on the earlier layouts). The TT view is not compared.
