Integration notes
=================

Mortar-MXU is delivered as one hardened block, ``mxu``, built on ASAP7 for
``mx_clk`` at 1.000 ns at SS (0.63 V, 100 C). The block contains sixteen
instances of the hardened tile ``mxu_tile`` in a 4x4 array and a control strip
of standard cells along its west edge, which carries every port. The core
places the block with its west edge facing the vector unit and reads the
hand-off of its release as given. The ports' function is specified in the
interface manual (Mortar-MXU interface).

The current release is 1.6 (commit 5b5cba8), and its hand-off is built
from its own commit by ``make signoff`` there, into ``build/handoff``. These
notes give release 1.6's figures from its release run unless a figure names
another release. What changes for the core against release 1.4:

* ``st_error`` has one more cause: an operand not marked first (``op_type``
  000 or 010) that is taken while no product is open (interface manual,
  Status).
* A mode packet is consumed at the edge that takes it and holds no place in
  the input buffer, so it never holds op_ready low or delays a later beat.
  In release 1.4 a mode packet waited in the buffer behind a last operand
  that waited for a held drain, and behind the merge gap. A product still
  takes the selection in force when its last operand is taken, and every
  drain beat is as before.
* The tile is release 1.4's: its DEF, netlist, LEF, Liberty views and
  parasitics equal a build of b8514bc byte for byte, and its GDS differs
  only in the time stamps of its library and structure records.
* The top is synthesized and laid out again from the new RTL, so its
  netlist, every mask layer and its timing views change. The outline, the
  pins and their order, the reserved M7 tracks, the supply pins on M8 and
  M9 and the port budgets are release 1.4's. The block's abstract
  (``mxu.lef``) equals the one written from release 1.4's top as rebuilt
  from b8514bc, byte for byte (7,774 lines). Its Liberty views keep every
  pin, its direction and the pins' order; their timing tables are written
  again from the new top and its sign-off parasitics and are compared with
  flat timing at every port (``make block-view-match``).
* The strip's two scan chains hold 2,193 flip-flops each and both invert
  (release 1.4: 2,192 and 2,191, the second inverting); the tile-row chains
  are unchanged (section Scan).
* Power at TT on the workload run is 108.85 mW for the block (release 1.4:
  108.90 mW; goal 110.0 mW). The top's setup at SS is +107.4 ps at sign-off
  (release 1.4: +72.8 ps) and its hold at FF +9.1 ps (+7.6 ps).

Release 1.5, a change in metal alone on release 1.4 that added the same
``st_error`` cause, was signed off but not released. Its scripts run at their
own commit, 48b0770 (run record Release 1.5).

Block
-----

The block is a rectangle of 313.092 x 285.39 um (89,353 um2) with its origin
at the south-west corner. It holds the tiles (63.45 x 63.45 um on a 69.12 um
pitch, 5.67 um channels) and the strip (30.618 um wide). The tiles are all
placed in orientation N. The block was built, extracted and checked in
orientation N only, and must be placed in that orientation.

The block routes signals on M1 to M7 and its supply on M8 and M9. Its abstract
(``mxu.lef``) has:

* every signal pin on the west edge (x = 0), on M4 (0.084 x 0.024 um) or M6
  (0.070 x 0.032 um);
* an obstruction over the whole outline on M1 to M6;
* on M7, an obstruction one wire wide on each of the 3,261 tracks that the
  block uses, which leaves the reserved tracks open (see Reserved M7 tracks);
* VDD and VSS as pins on M8 (49 straps each) and M9 (15 straps each), with no
  obstruction on those layers.

Ports
-----

Positions are the pin centres in um from the block's south edge. The exact
shapes are in the abstract.

================== ===== ===== ================== ======== ==========================================
port               dir   width y (um)             layers   note
================== ===== ===== ================== ======== ==========================================
mx_clk             in    1     159.184            M6       the only clock
mx_rst_n           in    1     159.468            M4       synchronous reset, active low
op_valid           in    1     160.656            M6
op_type            in    3     159.948 to 160.428 M4, M6
op_data[31:0]      in    32    239.004 to 257.616 M4, M6   A elements 0 and 1, at tile row 0
op_data[63:32]     in    32    169.884 to 188.496 M4, M6   A elements 2 and 3, at tile row 1
op_data[95:64]     in    32    100.764 to 119.376 M4, M6   A elements 4 and 5, at tile row 2
op_data[127:96]    in    32    31.644 to 50.256   M4, M6   A elements 6 and 7, at tile row 3
op_data[255:128]   in    128   160.956 to 192.720 M4, M6   B elements
op_ready           out   1     159.696            M6
dr_valid           out   1     157.932            M4
dr_kind            out   2     157.452 to 157.712 M4, M6
dr_index           out   3     156.688 to 157.200 M4, M6
dr_data            out   256   92.688 to 156.444  M4, M6
dr_ready           in    1     158.224            M6
st_busy            out   1     158.672            M6
st_error           out   1     158.460            M4
scan_en            in    1     158.940            M4       0 in functional mode
scan_in[R]         in    1     238.416, 169.296,  M6       R = 0 to 3, at tile row R
                               100.176, 31.056
scan_out[R]        out   1     237.804, 168.684,  M4       R = 0 to 3, at tile row R
                               99.564, 30.444
scan_in[4]         in    1     282.396            M4
scan_out[4]        out   1     214.032            M6
scan_in[5]         in    1     71.340             M4
scan_out[5]        out   1     3.024              M6
================== ===== ===== ================== ======== ==========================================

Hand-off files
--------------

``make handoff`` copies the files below into ``build/handoff``, and builds
through its target any that is missing or older than its inputs. It then
writes ``MANIFEST.txt``, which lists each file with its size, the make target
that built it and the verdict line of every run that checked it, together with
the commit and whether the tree was clean. A check that fails does not stop
the hand-off. Its verdict stands in the manifest, and ``make signoff`` fails
on it.

.. list-table::
   :header-rows: 1
   :widths: 22 34 16 28

   * - file
     - content
     - make target
     - checked by
   * - ``mxu.gds``
     - the block's layout, with the tile's GDS merged in
     - ``top-final``
     - sign-off of ``mxu``
   * - ``mxu.def``
     - the routed top, tiles as blocks
     - ``top-final``
     - sign-off of ``mxu``
   * - ``mxu.v``
     - the block's netlist, tiles as instances of ``mxu_tile``
     - ``top-final``
     - sign-off of ``mxu``, the constraints check
   * - ``mxu.lef``
     - the block's abstract
     - ``block-views``
     - ``check-block-lef``, ``l2-trial``
   * - ``mxu_ss.lib``, ``mxu_tt.lib``, ``mxu_ff.lib``
     - the block's timing model at SS, TT and FF, for both modes, timed on
       sign-off's extraction
     - ``block-views``
     - ``block-view-match``
   * - ``mxu_SS.spef``, ``mxu_TT.spef``, ``mxu_FF.spef``
     - sign-off's extraction of the top
     - the sign-off run of ``mxu``
     - sign-off of ``mxu``, the view matches, and at SS and FF the flat
       timing and the constraints check
   * - ``mxu_func_ss.sdc``, ``mxu_func_tt.sdc``, ``mxu_func_ff.sdc``,
       ``mxu_shift_ss.sdc``, ``mxu_shift_tt.sdc``, ``mxu_shift_ff.sdc``
     - the block's constraints by mode and corner, sourcing nothing
     - ``handoff-sdc``
     - ``handoff-sdc-check``
   * - ``mxu_tile.gds``
     - the tile's layout
     - ``tile-final``
     - sign-off of ``mxu_tile``
   * - ``mxu_tile.v``
     - the tile's netlist
     - ``tile-final``
     - sign-off of ``mxu_tile``
   * - ``mxu_tile.lef``
     - the tile's abstract
     - ``tile-views``
     - sign-off of ``mxu``, which places the tiles by it
   * - ``mxu_tile_ss.lib``, ``mxu_tile_tt.lib``, ``mxu_tile_ff.lib``
     - the tile's timing model at SS, TT and FF
     - ``tile-views``
     - sign-off of ``mxu``, and ``view-match``
   * - ``mxu_tile_SS.spef``, ``mxu_tile_TT.spef``, ``mxu_tile_FF.spef``
     - sign-off's extraction of the tile
     - the sign-off run of ``mxu_tile``
     - sign-off of ``mxu_tile``, the view matches, and at SS and FF the
       flat timing and the constraints check
   * - ``mxu_tile_func_ss.sdc`` and the other five in the same pattern
     - the tile's constraints by mode and corner, with the neighbour
       drivers that sign-off adds to each, sourcing nothing
     - ``handoff-sdc``
     - ``handoff-sdc-check``
   * - ``flat_timing_SS.rpt``, ``flat_timing_FF.rpt``
     - flat timing across the hierarchy: the worst path of every neighbour
       pair and check, and the worst register-to-register path
     - ``measure-flat-timing-SS``, ``measure-flat-timing-FF``
     - the measurement's verdict lines
   * - ``m7_filled_report.txt``
     - timing with a wire on every reserved M7 track
     - ``m7-filled``
     - the report's verdict lines
   * - ``MANIFEST.txt``
     - the list above with sizes and verdicts
     - ``handoff-manifest``
     -

ASAP7 has one set of RC rules, so the three SPEF files of each level hold the
same extraction. The scan shift simulation also reads both netlists.

Sign-off and the flat timing give these results on the delivered layouts. The
top's sign-off times the tiles by their Liberty views, and the flat timing by
their netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - figure
     - sign-off, ``mxu_tile``
     - sign-off, ``mxu``
     - flat timing
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - PASS
   * - setup at SS, functional
     - +17.7 ps
     - +107.4 ps
     - +17.7 ps
   * - hold at SS, functional
     - +25.3 ps
     - +19.2 ps
     - +12.3 ps
   * - hold at FF, functional
     - +8.4 ps
     - +9.1 ps
     - +8.4 ps
   * - setup at SS, shift
     - +82.8 ps (outputs, 285 ps as in functional mode)
     - +6,403 ps
     - not timed

On the 48 neighbour pairs alone (tile to tile, strip to tile, tile to strip
and the scan turns) the flat timing gives +330.6 ps of setup at SS, +12.3 ps
of hold at SS and +20.3 ps of hold at FF. The top's worst setup path runs from
``mx_rst_n`` at its 450 ps input budget into the ``st_busy`` register.
Release 1.2's worst, ``scan_in[2]`` into tile (2, 0)'s ``scan_in_e``,
reads +147.9 ps at the functional ``scan_in`` budget of 250 ps.

Clock
-----

``mx_clk`` is the block's only clock and drives no logic outside it. Its
period is 1.000 ns in functional mode (1.111 ns in release 1.2) and 10 ns in
shift mode. The core owns
the clock-domain crossings of both streams.

The block's tree starts at the ``mx_clk`` pin. An H-tree runs to the sixteen
tile clock pins, each tile has its own tree, and the strip's registers hang on
a branch matched to the tile pin arrival plus the tile's insertion delay. No
clock wire of the block is on M7. Figures are measured flat on the routed
block, over all 44,194 flip-flops, with sign-off's parasitics. The 544 spare
flip-flops are left out, because they take no clock edge in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 46 22 22 10

   * - figure (ps)
     - SS
     - FF
     - limit
   * - insertion delay, mean (least to most)
     - 406.5 (391.5 to 443.0)
     - 250.7 (237.4 to 262.2)
     - about 500 at SS planned
   * - skew over every flip-flop of the tiles and the strip
     - 51.5
     - 24.8
     - 100
   * - skew inside a tile, worst tile
     - 15.4
     - 10.1
     - 30
   * - skew between the sixteen tile clock pins
     - 3.2
     - 2.9
     - 20
   * - strip flip-flops outside the array's arrivals
     - 27.1
     - 4.7
     - 50
   * - port registers off the mean arrival at the top's registers
       (sign-off)
     - 11.8, the worst of sign-off's corners
     - 11.8
     - 50

The clock slew at every register clock pin is at most 33.7 ps at TT in the
top and 38.4 ps in the tile, against sign-off's limit of 60 ps. The strip's
branch is matched to the array once the tree is built and again after setup
repair, which resizes the strip's clock gates. Both levels'
trees aim at 55 ps at SS with buffers of drive 2 to 4, which costs less power
than release 1.1's sharper trees.

Port budgets
------------

The budgets count from the mean clock arrival at the top level's flip-flops,
which are the strip's 4,354. The tiles enter the top's sign-off as blocks and
are left out of that mean. Every input is driven by a BUFx4 cell and every
output drives 5 fF.

========================================== ================ ================
ports                                      functional       shift (10 ns)
========================================== ================ ================
op_valid, op_type, op_data, mx_rst_n       input 450 ps     input 3 ns
dr_ready                                   input 450 ps     input 3 ns
dr_valid, dr_kind, dr_index, dr_data       output 500 ps    output 3 ns
op_ready, st_busy, st_error                output 550 ps    output 3 ns
scan_in                                    input 250 ps     input 3 ns
scan_out                                   output 500 ps    output 3 ns
scan_en                                    held at 0        held at 1
========================================== ================ ================

op_ready and the status outputs have the larger output budget because they
travel farther inside the core. Each functional budget holds the fraction of
the cycle that it held at 1.111 ns in release 1.2 (500, 555 and 610 ps). In
functional mode ``scan_en`` is held low and ``scan_in`` carries no data, so its
budget is the test wrapper's launch and wire to the block's edge. The minimum
input and output delays are 0 in both modes.

The hand-off constraints give every budget as a plain ``set_input_delay`` or
``set_output_delay`` against ``mx_clk``, with ``-reference_pin`` on the clock
pin of one flip-flop, and source nothing. There is one file for each mode and
corner, because the reference is the flip-flop nearest the mean clock arrival
of the corner, as sign-off chooses it. Two flip-flops at the same mean can
differ by a few ps in their early and late arrival, which the port slacks
follow, and no single flip-flop of the tile stood within 1 ps of sign-off's
choice at both SS and FF. The first lines of each file give the mean, and
the early and late arrival of its reference (release 1.2's layout):

====== ================================================================= ======= ============
corner block reference flip-flop                                         mean    early, late
====== ================================================================= ======= ============
SS     ``u_strip.u_drain_buffer.g_entry[8].g_segment[0].segment_q[62]``  423.5   391.6, 455.3
TT     ``u_strip.u_op_port.head_data[211]``                              308.7   285.4, 332.1
FF     ``u_strip.u_drain_buffer.g_entry[8].g_segment[2].segment_q[4]``   242.9   225.6, 260.1
====== ================================================================= ======= ============

A timer that takes no reference pin can count the budgets from the edge at
the ``mx_clk`` pin instead. The arrival L of the corner is then added to every
input delay and subtracted from every output delay, minimum values included.
The project's own constraint files take the reference from a procedure of the
sign-off command and are not handed over.

``make handoff-sdc-check`` reads each hand-off file in a plain OpenSTA session
with the hand-off netlist, sign-off's parasitics and, for the top, the tile's
Liberty view. It compares the worst setup and hold slack, to registers and to
outputs, with sign-off's report at SS and FF in both modes, and the worst
setup and hold slack at every endpoint (26,796 at the top, 10,678 in the
tile) with the slacks that sign-off lists in its timing folder. On release
1.2's layouts the 32 worst slacks agree within 0.05 ps and every endpoint
within 0.01 ps. With one file a mode, whose reference stood nearest the mean
at all three corners together, three of the tile's worst slacks at FF had
differed by 1.47 ps.
A copy with the ``op_ready`` budget 20 ps larger fails the check at the
``op_ready`` endpoint (-20.00 ps). On release 1.2's layout ``op_ready`` no
longer holds the top's worst output slack, so the comparison of worst slacks
alone let that copy pass.

The kit's clock-gate cells give their clock arcs the condition
ENA + !ENA * SE. With ``scan_en`` held at 1, OpenSTA takes those arcs as
disabled and leaves every flip-flop behind a clock gate untimed. The checks
read copies of the kit's sequential libraries without that condition, as
sign-off does, and a core that times shift mode from the kit's libraries
must do the same.

The block's Liberty views are written with the propagated clock, so their arcs
already hold the insertion delay. A core that times the block by its Liberty
views uses the budgets only as the limits of its own paths. Note that the
registers behind the inputs are clocked about L after the edge at the
``mx_clk`` pin, so every input must stay stable for about L after that edge.
The Liberty views carry this as hold arcs at the inputs, and the minimum input
budget of 0 from the mean arrival meets it.

Reset
-----

``mx_rst_n`` is synchronous and must be held low for at least 16 cycles of a
running ``mx_clk``. It has the input budget of the operation stream.

From the second rising edge at which ``mx_rst_n`` is low, ``op_ready``,
``dr_valid``, ``st_busy`` and ``st_error`` are low, and they stay low for the
rest of the reset. No transfer takes place at an edge where ``mx_rst_n`` is
low. With H the first rising edge at which ``mx_rst_n`` is high again,
``op_ready`` is high by H + 8, once the reset has left the last tile column,
and the first beat may be offered in the cycle in which it is first high.
Beats in flight when the reset began are dropped and produce no drain beat.
The interface manual (Mortar-MXU interface, section Reset) gives the state
after reset.

Scan
----

Every flip-flop of the block is a scan flip-flop, on one of six chains. Each
tile has two chains of 1,261 flip-flops, the last 16 of each its spare
flip-flops: ``e`` from its west edge to its east edge, and ``w`` back. Chain R (0 to 3) enters at ``scan_in[R]``, runs east
through the ``e`` chains of tile row R from column 0 to column 3, turns at the
east margin into the ``w`` chain of the same tile, and runs back west through
the ``w`` chains to ``scan_out[R]``. Chains 4 and 5 lie in the strip.

===== =============== ================ =========== ====================================
chain in              out              flip-flops  route
===== =============== ================ =========== ====================================
0     ``scan_in[0]``  ``scan_out[0]``  10,088      tile row 0, east then back west
1     ``scan_in[1]``  ``scan_out[1]``  10,088      tile row 1, east then back west
2     ``scan_in[2]``  ``scan_out[2]``  10,088      tile row 2, east then back west
3     ``scan_in[3]``  ``scan_out[3]``  10,088      tile row 3, east then back west
4     ``scan_in[4]``  ``scan_out[4]``  2,193       strip, the last 16 spares, output
                                                   inverted
5     ``scan_in[5]``  ``scan_out[5]``  2,193       strip, the last 16 spares, output
                                                   inverted
===== =============== ================ =========== ====================================

The lengths are counted in the final netlists through the chains' buffers and
inverters, and sum to 44,738 (44,194 before the spare flip-flops). Chains 4
and 5 invert, so ``scan_out[4]`` and ``scan_out[5]`` show the complement of
the bit shifted in 2,193 cycles earlier. The four chains of the tile rows do
not invert.

Shift runs with ``scan_en`` high and ``mx_clk`` at 10 ns. ``scan_en`` also
opens every clock gate. It must be held low in functional mode. Sign-off holds
it constant in each mode and does not time it switching. The layout times its
paths over nine functional periods, so ``scan_en`` must change only under the
10 ns shift clock.

Power
-----

The block takes its supply from the chip's bumps on its M9 straps. Each rail
has bumps on a 43.2 um grid on every second M9 strap of that rail, and each
bump spans 16 um along its strap. The VSS bumps sit half a step (21.6 um)
above the VDD bumps, on the neighbouring strap.

===== ============================== ============================== ========
rail  bump centres, x (um)           bump centres, y (um)           bumps
===== ============================== ============================== ========
VDD   7.2 + 43.2 i, i = 0 to 7       21.6 + 43.2 j, j = 0 to 5      48
VSS   4.0 + 43.2 i, i = 0 to 7       43.2 + 43.2 j, j = 0 to 5      48
===== ============================== ============================== ========

Inside the block, via stacks join the top's M8 straps to the tiles' and the
strip's M6 straps beside the reserved M7 tracks. The static IR-drop limit of 3%
per rail is shared as 1.0% in the tile and 2.0% at the top, since the drops of
the two levels add. Sign-off gives each drop as a share of 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - level, fed at
     - share
     - VDD
     - VSS
   * - tile, at its 66 via-stack points a rail
     - 1.0%
     - 0.232% (1.62 mV)
     - 0.281% (1.97 mV)
   * - top, at the 48 bumps a rail, five points a bump
     - 2.0%
     - 0.872% (6.10 mV)
     - 0.970% (6.79 mV)
   * - block, both levels added
     - 3%
     - 1.10%
     - 1.25%

Reserved M7 tracks
------------------

Every third M7 track over the whole block is free of the block's signal and
supply shapes, for the chip's L2 request buses. The reserved tracks lie at
x = 0.016 + 0.192 k um from the block's west edge (k = 0 to 1,630, 1,631
tracks), and each is kept clear over 0.096 um of width. The block's M7
wires use the other two tracks of each three. The reserved positions are fixed
in the block's frame, so the block's origin must be placed where the chip's
L2 tracks fall on them.

Sign-off extracts both levels with the reserved tracks empty. Review case S1
therefore times the block flat a second time with a minimum-width wire on
every reserved track, over the full height of the block and of the tile, taken
as an L2 wire switching in the worst direction (Mortar-MXU specification,
section Reserved M7 tracks). The coupling to these wires counts twice for
setup and not at all for hold. Each of the 2,000 worst paths of a check then
loses the largest movement of its own clock pins under the wires, and the
paths beyond them lose twice the largest movement of any clock pin. Port paths
are included, with their budgets held fixed. In release 1.6's run the
wires add 3,355.2 fF of coupling to 3,485 data nets and 37.2 fF to 145 clock
nets of the top, and 120.6 fF to 2,094 data nets and 5.5 fF to 53 clock nets
of the tile.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 40 14

   * - check
     - register paths, tracks empty
     - register paths, tracks filled
     - worst path with its clock movement
     - verdict
   * - setup at SS
     - +15.7 ps
     - +15.8 ps
     - +7.1 ps (+15.8 ps less 8.7 ps), inside the column path's running
       adder of ``u_tile_3_1``
     - pass
   * - hold at SS
     - +12.6 ps
     - +15.4 ps
     - +8.6 ps (+15.4 ps less 6.9 ps), from ``u_tile_0_0``'s ``dn_out``
       to the strip's drain buffer
     - pass
   * - hold at FF
     - +8.1 ps
     - +8.5 ps
     - +0.6 ps (+11.3 ps less 10.7 ps), the scan link from one bit of the
       strip's S1 register to the next
     - pass

The paths beyond the 2,000 listed keep +28.0 ps of setup at SS, +15.2 ps of
hold at SS and +1.1 ps of hold at FF (release 1.6's layouts). Port paths take their budgets from the
strip's register nearest the strip's mean clock arrival, as sign-off does. The
clock movement is a bound, and it is pessimistic where the launch and capture
clocks share part of the tree, since one L2 wire cannot be in two states under
one clock edge. Release 1.2's first run missed hold at FF (-2.8 ps) on a
scan link whose net runs 112 um on M7, because the top's hold repair kept
6 ps. The last repair of the top now works to 10 ps, and further for each
strip register by its own loss with the tracks filled (Mortar-MXU
specification, section Clocking).

``make l2-trial`` routes a wire on every reserved track over the block's
abstract alone. It places ``mxu.lef`` in a die 2.304 um larger on every side,
with one net a reserved track from a pin below the block's south edge to one
above its north edge, and runs the router's global and detailed steps on M6
and M7. It passes only if every net is routed on M7 on its own track from pin
to pin and the router reports no violation. All 1,631 nets route straight on
their tracks with no violation. A copy of the abstract with one M7
obstruction moved onto a reserved track fails it. The global step runs
without capacity limits, since every column over the block is full on M7, so
the trial shows that the reserved tracks route in detail, not that a global
router plans them. The chip's L2 buses will need their own guides or
pre-routes over the block.

Tile views
----------

The tile's Liberty views time the tiles inside the top's sign-off and inside
the block's Liberty views. ``make view-match`` checks them against the
tile's netlist and sign-off's tile parasitics at SS, TT and FF. It times the
top twice at each corner, once with the tiles as their Liberty views and once
flat, and compares the worst slack of every neighbour pair (tile to tile,
strip to tile, tile to strip and the scan turns), setup and hold at every
corner.

The core may take the tile views to read at most 10 ps optimistic (Liberty
slack above flat slack) and at most 40 ps pessimistic. The pessimistic side is
largest on the scan turn at the east margin, where both registers lie in one
tile and a Liberty cell cannot credit the clock path that they share inside
it. Between tiles the views read pessimistic by up to about 20 ps for setup.
Release 1.6's views, on its top, give these differences, Liberty slack less
flat slack:

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - check
     - tile to tile (36 pairs)
     - strip and tiles (8 pairs)
     - scan turn (4)
     - verdict
   * - setup at SS
     - -10.1 to -2.2 ps
     - -4.2 to -1.7 ps
     - -21.8 ps
     - pass
   * - setup at TT
     - -6.4 to -1.1 ps
     - -2.8 to -1.5 ps
     - -14.7 ps
     - pass
   * - setup at FF
     - -4.5 to -0.5 ps
     - -1.9 to -1.1 ps
     - -10.6 ps
     - pass
   * - hold at SS
     - +0.6 to +1.2 ps
     - -1.4 to +7.7 ps
     - -9.5 ps
     - pass
   * - hold at TT
     - +0.9 to +1.0 ps
     - -1.0 to +2.9 ps
     - -6.5 ps
     - pass
   * - hold at FF
     - +0.5 to +2.3 ps
     - -0.3 to +4.0 ps
     - -5.1 ps
     - pass

The views read at most 7.7 ps optimistic, on the hold of tile (2, 0)'s drain
outputs into the strip at SS (release 1.4's top: 3.2 ps). The tile and its
views are the same in both releases, so the change comes from the new top's
layout around those outputs. For setup at SS they read the scan
turns 21.8 ps pessimistic, which gives the core less slack than the layout
has, never more. From release 1.4 the scan turn is launched by a spare
flip-flop, the last of each tile's ``e`` chain. The views are written with
gate inputs on one net timed one at a time, as sign-off does (release 1.3:
3.1 ps optimistic, 27.0 ps on the turns). The tile's outputs are driven by inverters of drive 5: with
drive 1 a drain output's hold read 10.3 ps optimistic at SS in release 1.1's
development, and with LVT inverters of drive 3 11.9 ps, because a weak
driver's delay follows the load that each extraction gives the pin.

Spare cells and changes in metal
--------------------------------

From release 1.4 both levels carry spare cells in their base layers: sixteen
clusters in every tile, so 256 in the tile array, and sixteen in the strip.
A cluster holds two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an
XOR2, a BUFx4, one clock gate, two scan flip-flops and a TIEHI and a TIELO
cell, named ``spare_C_R_role`` (specification, Spare cells). The hand-off
netlists carry them. The abstract, the pins and their order, and the timing
views are as before. The spare flip-flops close each chain of their level, so
every tile chain is 16 flip-flops longer and each strip chain too (see Scan).

A later change to the logic is made in metal alone on the released layout.
It may change M1 to M4 and the vias up to V3. Everything below (cells and
their places, wells, implants, fill) stays as released, and so do the
tile's M5 and M6 and the top's M5 to M9, with the reserved M7 tracks and the
supply grid, so that the change costs the fewest masks and leaves the
supplies, the pins and the abstract unchanged. A spare gate is used by moving
its inputs off its cluster's tie nets onto the new signals and joining its
output to its loads. A spare flip-flop is used by moving its D pin off the
TIELO net and its clock gate's functional enable onto the enable that the
change needs. Its clock, SE and scan link stay as built, so the tree and the
chains are unchanged and the links' hold repair still holds. A change can
add no cell, so a hold fix in metal takes a spare buffer or inverter pair as
delay.

The router alone cannot keep the held layers on a routed database: it moves
neighbouring wires and clock trunks whatever their wire type, and a lower top
layer stops at the old route guides. The change is therefore routed in a
scratch session read from the released DEF, not from the database, in which
every net that the change does not touch is made special, with its shapes as
special wiring, and the changed nets route on M1 to M4 alone. Their new
wiring is then spliced into the released DEF, and the GDS is streamed from
the patched DEF in the flow's folder, where the layer file finds its LEFs.
The change's sign-off compares the result with the released layout under
[frozen], with ``base_layers`` kept and M5 and above listed as layers that
may not change.

Release 1.5 was the first change made by this method (``flow/metal``, run
record Release 1.5, at commit 48b0770). It routed its 14 nets on M2 to M4
with the other 17,294 nets held, and its sign-off found no cell added,
removed, resized or moved and no change in the base layers or on V4 to M9.
Release 1.6 builds the same term in the RTL, so no spare cell of either level
is used: all sixteen clusters of every tile and of the strip are left for
later changes. A spare clock gate's enable is held high for the timer only
while it stays on its cluster's TIELO net, so a gate that a change uses is
timed as built.

Block views
-----------

The block's Liberty views are written from the routed top, one corner a
session, with the tiles timed by their own views and sign-off's parasitics,
and from the functional constraints without their driving cells.
``make block-view-match`` compares them with the flat timing of the routed
block (the tiles' netlists and sign-off's parasitics) at every port: setup
and hold from each input to its first registers, and the latest and earliest
clock to each output. Each corner is timed twice with the same constraints,
once with the block as its Liberty cell in a wrapper and once flat, and the
worst slack of every port and check is compared.

The functional views serve both modes. The scan flip-flops check their scan
input whatever ``scan_en`` holds, so no port path is lost in the functional
view, and views written in shift mode differed only in their names. The check
therefore times the functional view against the flat block in both modes.

The views may read at most 10 ps optimistic (view slack above flat slack) and
at most 15 ps pessimistic. They are written from sign-off's parasitics, the
ones that the hand-off carries, after the top's sign-off run. Written from the
layout tool's own extraction, as up to release 1.2's first run, they read
12.4 ps optimistic at SS on ``dr_data[61]``, because the two extractions alone
moved the flat port slacks by -9.5 to +8.1 ps. Release 1.6's run gave:

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 16

   * - corner
     - most optimistic
     - most pessimistic
     - verdict
   * - SS
     - +4.4 ps, earliest clock to ``scan_out[3]``
     - -6.1 ps, latest clock to ``scan_out[3]``
     - pass
   * - TT
     - +3.1 ps, earliest clock to ``scan_out[3]``
     - -3.9 ps, latest clock to ``scan_out[3]``
     - pass
   * - FF
     - +1.8 ps, earliest clock to ``scan_out[2]``
     - -2.4 ps, latest clock to ``scan_out[3]``
     - pass

At SS every input reads within -0.2 ps of flat timing on hold and within
-2.6 ps on setup. The worst ports are now the scan outputs of the tile rows,
which the last spare flip-flop of tile column 0's ``w`` chain drives.

On 93bf0b4's layouts the setup of ``op_data[0]`` read 16.7 ps pessimistic
at SS, over the 15 ps allowed, and on release 1.3's layouts the hold of
``op_data[70]`` read 8.4 ps pessimistic. The cause is in how the views were
written. The layout tool times the inputs of a gate that carry one signal as
switching together, and sign-off's timer times them one at a time. Every
``op_data`` bit reaches the operation port's head register through a
multiplexer (AO32) with two inputs on that bit, whose falling output is then
10 to 14 ps faster at SS in the view. A port reads pessimistic only where
that path through the multiplexer comes within those 10 to 14 ps of the
port's tightest path, and how close it comes depends on the hold cells and
wire that placement and repair leave on each branch, so the reading moved
with the top's placement. On release 1.3's layout the error predicted from
this, port by port, matched the reading within 0.3 ps on all 256 bits. From
release 1.4 both the tile's views and the block's are written with such
inputs timed one at a time (tools/view_timing.tcl), and release 1.3's views
rewritten so read at most 0.3 ps pessimistic on hold. In silicon the two
inputs do switch together, so the multiplexer's early delay is probably
shorter than its library arc, which neither sign-off nor the views count.

The top's outputs have no buffers, so each is driven by its register's
inverter alone, of drive 5, whose delay follows the load that the extraction
gives the pin; the views and the flat timing read the same extraction.

Shift mode gives the same figures at each corner. A view with one arc moved by
20 ps, the FF view given as the SS one, a view with a port missing and one
with a port's arcs removed each fail the check.

The views' own session, in ``build/top/views``, reports a worst hold slack of
+9.1 ps at FF in release 1.6's run, equal to sign-off's (release 1.2: +7.3 ps
against +9.0 ps). That figure is of the session, not of the view. The session reads no driving cell, which cost 2.1 ps on the worst input
path in release 1.1. Since release 1.2's final run it reads sign-off's
parasitics before its constraints, so its reference flip-flop for the port
budgets is picked as in sign-off's sessions. The Liberty arcs do not depend on
the budgets, and the comparison above times the views themselves.

Known limits and open items
---------------------------

Release 1.6 is the current release: one ``make signoff`` from a
clean clone of a110e4e passed every step, ``signoff run --release`` passed on
both levels, and 5b5cba8 adds the figures that run recorded. The
release record in the project's runs gives the verdict lines of each release
build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - status
   * - timing with the reserved M7 tracks filled
     - Passes on release 1.6's layouts (setup at SS +7.1 ps, hold at FF
       +0.6 ps after the clock movement, on a scan link of the strip's S1
       register). The bound on the clock movement is pessimistic where launch
       and capture share part of the tree.
   * - L2 wires over the block
     - All 1,631 reserved tracks route in detail over the abstract. The trial
       routes no chip net beside them, does not take the wires up to M8, and
       runs the global step without capacity limits.
   * - block Liberty views
     - Written from sign-off's parasitics, with gate inputs on one net timed
       one at a time; at most 4.4 ps optimistic and 6.1 ps pessimistic in
       release 1.6's run.
   * - tile Liberty views
     - The views read up to 21.8 ps pessimistic on the four scan turns, within
       the 40 ps allowed, and up to 7.7 ps optimistic on the hold of tile
       (2, 0)'s drain outputs into the strip at SS, within the 10 ps allowed.
   * - constraints
     - The hand-off files name their reference flip-flop, one file a mode
       and corner, and source nothing. Every endpoint's slack matches
       sign-off's within 0.01 ps in release 1.6's run. Every mode's
       constraints hold a spare clock gate's enable at 1 for the timer while
       it is on its cluster's TIELO net, and the timer warns that the value
       differs from the tie cell's.
       Shift mode in plain OpenSTA needs the kit's clock-gate arcs without
       their condition.
   * - parasitics
     - One extraction serves SS, TT and FF. The tile's M6 under the top's
       M7 wires is counted by neither level's extraction. Coupling between
       design nets is grounded, and no crosstalk delay analysis was run
       beyond review case S1.
   * - DRC
     - The deck ran on a sample of windows, 186 of 928 at the top and 36 of
       49 in the tile. Markers in the rules that stock blocks also
       break are not judged.
   * - LVS
     - ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
       cells' pins and to the tiles' pins, and no device was extracted.
   * - antennas
     - Not checked, because the kit has no antenna rules.
   * - equivalence
     - Compared with ``scan_en`` at 0 and without the scan outputs, which the
       scan shift simulation covers. In the tile, 20 of 7,775 compare points
       of the multiplier rest on 20,000 random cycles instead of a proof.
   * - IR drop
     - Static only, with ideal supplies at the feed points and the current of
       a workload run without cell delays, so glitch power is left out. No
       dynamic drop or electromigration analysis was run.
   * - hold margin
     - The top's last hold repair works to 10 ps past zero, and each strip
       register whose hold the reserved M7 tracks shorten gets its own loss
       on top, from timing of the routed top with and without those tracks
       filled. In release 1.6's run the worst hold at FF at sign-off was
       +9.1 ps, and the strip's hold cells take 4.72% of its cell area
       (3.21% in release 1.4, 4.24% in release 1.3, 7.57% in release 1.2),
       all of them LVT.
