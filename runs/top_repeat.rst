Top: two builds of one commit, and the hold margin
===================================================

The top's worst hold at FF was +1.8 ps (``op_data`` into
``u_strip.u_op_port``), and the strip's mean clock arrival against the array
read +21 ps at SS on the build of 7bb7e29 and +34 ps on the build of 75cb21b.
The question was whether a rebuild of the same commit can move the clock tree
and take that hold below zero.

Two builds of one commit
------------------------

The top was built twice from commit e6ad05d, in two checkouts with their own
build folders, on the same routed tile and its views, at 8 threads each, with
synthesis of the top in each. The results were compared byte for byte:

============================== ==========================================
result                         two builds
============================== ==========================================
synthesized netlist            identical
database after the clock tree  identical
final database, DEF            identical
final GDS                      differs from byte 20, inside the library
                               header's time stamp; not compared further
clock figures after the tree   identical (strip minus array +18.1 ps SS,
                               -9.6 ps FF)
============================== ==========================================

Every step of the top, the script-built H-tree, the strip's boundary cells
and the scan stitching included, repeats exactly at a fixed thread count, so
there was no unpinned seed or object order to find. The 21 to 34 ps move came
from changed inputs: between those two builds the strip's boundary cells were
placed at its edge, and the strip's matching branch follows the tile's
insertion delay as the tile's view gives it. Those inputs move only with a
change of the tile or of the top's scripts.

Margin
------

The top's hold repair now works to 6 ps past zero at both corners, in the
flow's repairs and in the last repair on the routed, extracted top. With no
build-to-build spread, the margin covers the difference between the repair's
timing and sign-off's, which extracts with its own via resistances and times
each corner in a session of its own. That difference was 0.2 ps on the build
of 75cb21b (repair to +2.0 ps, sign-off +1.8 ps).

================================= ============= =====================
figure                            margin 2 ps   margin 6 ps
                                  (75cb21b)     (430332d, clean run)
================================= ============= =====================
worst hold at FF, sign-off        +1.8 ps       +6.1 ps
worst hold at SS, sign-off        not read      +14.3 ps
hold cells, strip share of area   6.43%         7.04%
hold cells, block share of area   5.34%         5.42%
================================= ============= =====================

Sign-off's hold at FF (+6.1 ps) lies within 0.2 ps of the repair's margin,
as on the earlier build.

Other faults found on the way
-----------------------------

* The new tile (scan pins on adjacent slots) gives ``ab_out[51]`` and
  ``ab_out[82]`` a weaker output in its view, and timing-driven placement
  buffered those two bits of every tile and the four column-0 ``scan_out_w``
  nets: the neighbour measurement failed 24 nets as not two-pin. Every net
  between two tiles is now set dont_touch from the floorplan on.
* Two strip links (``u_tile_1_0/dn_out_tag[0]``,
  ``u_tile_3_0/ab_in[89]``) jogged on the M7 track at x = 30.608 um, whose
  wire reaches 6 nm past the strip's edge at 30.618 um, and the measurement
  read them off their track in the channel. That track is now closed beside
  the strip's edge like the tracks of the channel. On the rebuilt top every
  one of the 4,648 neighbour nets passes.
