Mortar-MXU specification
========================

Mortar-MXU is the BF16 outer-product matrix unit of one core. In every cycle of
``mx_clk`` it takes an eight-element BF16 column of A and an eight-element BF16
row of B, forms their 64 products exactly and adds each product into its own
element of an 8x8 FP32 accumulator with stochastic rounding. An 8x8xk product
therefore takes k cycles of operands. At the end of a product the unit merges
its accumulator banks and returns the result through the drain port as eight
rows, the column maxima and the column sums, as the mode register selects.

The block is hardened on ASAP7 at 1.0 GHz (1.000 ns) at the SS corner (0.63 V,
100 C). Release 1.2 is the same block closed at 900 MHz (1.111 ns), and
release 1.3 replaces it without change at the ports or in the outline.
Release 1.6 adds one cause of ``st_error`` and consumes mode packets as they
are accepted. It is a 4x4 array of one hardened tile, ``mxu_tile``, and a
control strip, ``mxu_strip``, which is placed as standard cells of the top
level, ``mxu``, along the west edge and carries every port.

Number formats
--------------

BF16 has a sign bit, an 8-bit biased exponent (bias 127) and 7 fraction bits.
FP32 has a sign bit, an 8-bit biased exponent and 23 fraction bits. The unit
keeps only zeros, normal numbers, infinities and NaN.

* A BF16 or FP32 input with a zero exponent field is read as a zero of its own
  sign, whatever its fraction (subnormal inputs are flushed).
* A NaN input is any value with an all-ones exponent and a nonzero fraction. Its
  sign and payload are ignored.
* Every NaN that the unit produces is ``0x7FC00000``.
* A result whose magnitude after rounding is below ``2^-126`` is flushed to a
  zero that keeps the sign of the exact result. The decision is taken on the
  rounded value, so a result just below ``2^-126`` that rounds up to ``2^-126``
  is kept.

Lane arithmetic
---------------

Lane (i, j) holds element C[i][j]. Lanes are numbered with i (the A element,
row) and j (the B element, column) from 0 to 7.

Multiply
~~~~~~~~

The product p = a[i] x b[j] is exact. Two normal BF16 values give an 8-bit by
8-bit significand product of 16 bits with an unbounded exponent, which is kept
as is and never rounded or flushed on its own. Special cases, in order:

#. Either operand NaN, or zero times infinity: p is NaN.
#. Either operand infinite: p is infinity with the sign sa xor sb.
#. Either operand zero: p is zero with the sign sa xor sb.

Accumulate with stochastic rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accumulate adds p into accumulator bank c (an FP32 value) and returns
SR(c + p). Special cases come first:

#. Either operand NaN, or infinities of opposite signs: NaN.
#. Either operand infinite: that infinity.
#. Both operands zero: a zero that is negative only when both are negative.

Otherwise let S = c + p be the exact sum, a real number.

* If S = 0 the result is +0.
* Else write \|S\| = 2^e x 1.f exactly, with f an infinite binary fraction. T is
  \|S\| with its significand cut to 24 bits (23 fraction bits). The window W is
  the next 16 bits of f below the cut, read as an unsigned integer, so that
  W = floor((\|S\| - T) x 2^(23 - e) x 2^16). Bits of f below the window do not
  change W. Note that on an effective subtraction the window can depend on
  bits far below the smaller operand's significand through the borrow, so an
  implementation must keep a sticky bit of the bits that alignment shifts out.
* The lane's generator value g gives G = g[15:0]. If W + G >= 2^16 the magnitude
  rounds up to T + 2^(e - 23), which can carry into the exponent. Otherwise it is
  T.
* If the rounded magnitude is 2^128 or more the result is infinity with the sign
  of S. If it is below 2^-126 the result is a zero with the sign of S.
  Otherwise it is the FP32 value with the sign of S.

Round to nearest even
~~~~~~~~~~~~~~~~~~~~~

RNE(x + y) of two FP32 values uses the same special cases and the same exact
sum, and rounds \|S\| to 24 bits to nearest with ties to even. Overflow gives
infinity and a rounded magnitude below 2^-126 gives a zero of the sign of S,
as above. x + (-x) is +0.

Generator
~~~~~~~~~

Each lane has a 32-bit xorshift generator. One step is::

    x = x ^ (x << 13)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)

on 32 bits. Each accumulate uses the lane's current value g and then steps the
generator once, whatever its operands, special values included. The merge and the column path never step it. A reset sets every
generator to ``0x2545F491``. A seed packet sets lane (i, j) to
{a[i], b[j]} of that packet (a[i] in the upper 16 bits), or to ``0x2545F491``
where that value is zero. A seed takes effect in stream order: operands accepted
before the seed packet use the old sequence, operands accepted after it use the
new one.

Banks and merge
~~~~~~~~~~~~~~~

A product is the run of operands from one marked first to the next one marked
last. Operand k of a product (k from 0) adds into bank k mod 3. The three banks
start at +0 at operand 0, so every operand is an accumulate, and banks that a
short product (k below 3) never uses stay +0.

At the last operand the lane merges its banks into its result::

    C[i][j] = RNE( RNE(bank0 + bank1) + bank2 )

Note that a bank holding a flushed -0 merges with a +0 bank to +0.

An operand not marked first that is accepted while no product is open, after
a last operand and before the next first operand, continues the banks of the
product that started last. It is operand k of that product, where k counts
every operand accepted since its first, so it adds into bank k mod 3 and steps
the generator, and a bank that the product has not written yet still reads +0.
The drain of the closed product does not change, because the merge writes only
the results and a last operand leaves S0 only once the previous drain has been
taken. An operand marked last that is accepted in that state merges the banks
and drains them with the selection in force, which gives the result of one
product made of every operand from that first operand to this one. Operands
that arrive before any first operand after reset add into banks of unknown
content, because the sequencer then takes bank 0 as written and neither the
banks nor the record of the banks written is reset, and the drain of such a
product returns unknown data. In both cases the strip's status register sets
``st_error`` at the edge that accepts such an operand, as it does for a
reserved beat. Releases 1.0 to 1.4 did not set ``st_error`` here. Release 1.6
added it.

An operand marked first that is accepted while a product is open (its first
operand accepted and its last not yet) restarts the banks at +0 and starts a
new product. The open product is dropped and returns no drain beat, and the
strip's status register sets ``st_error`` at the edge that accepts such a
beat, as it does for a reserved beat, so ``st_error`` is high after that edge
and stays high until reset. Releases 1.0 and 1.0.1 did not set ``st_error``
here; release 1.1 added it. An operand marked first that is accepted
after a last operand, while that product merges or drains or once it has
drained, sets nothing. What the ports show is given in the interface manual
(Mortar-MXU interface, sections Status and Requests that meet).

Column results
~~~~~~~~~~~~~~

The column maximum of column j is the largest of C[0][j] to C[7][j], where
-0 is below +0 and any NaN gives ``0x7FC00000``. The order of evaluation does
not change it.

The column sum of column j is evaluated in this order::

    pair[r] = RNE( C[2r][j] + C[2r+1][j] )            r = 0 .. 3
    sum     = RNE( RNE( RNE(pair[0] + pair[1]) + pair[2]) + pair[3] )

Row 0 (tile row 0) is the far row from the drain, in the north.

Interfaces
----------

The unit has one clock, ``mx_clk``, and a synchronous active-low reset,
``mx_rst_n``. All other inputs are sampled and all outputs are driven by
registers on the rising edge of ``mx_clk``. The port list, the packet formats
and what a user sees at the ports are given in the interface manual
(Mortar-MXU interface, section Ports).

Array and pipeline
------------------

Sizing
~~~~~~

``LANES_PER_TILE`` in ``mxu_pkg`` sets the array. At 4 (the built value) each
tile holds a 2x2 block of lanes and the array is 8x8. At 2 each tile holds a
2x1 block, the array is 8x4 and B has four elements. Tile (R, C) holds lanes
i = 2R, 2R+1 and j = C x LANES_PER_TILE/2 + n for n below LANES_PER_TILE/2.
The value 3 gives no array of identical tiles. The tile is instantiated with
no parameter override.

Stages
~~~~~~

Times are counted in rising edges of ``mx_clk``. An operand or seed beat
accepted at edge A is held in S0 and normally leaves it at edge A + 1. A mode
packet is consumed at the edge that accepts it and loads the mode register
there. Each S0 entry keeps the drain selection that was in force when its beat
was accepted, and a last operand carries that selection on.

====== ================================ ==============================================
stage  where                            content
====== ================================ ==============================================
S0     strip, at the pins               port register with a two-entry skid buffer,
                                        mode register
S1     strip                            decode, sequencer, intake rule
S2     strip, beside each tile row      row staging of the A pair, B and control
T0     tile (R, C), C cycles after C=0  control input registers, forward registers
                                        that also feed the lanes
M1, M2 tile                             exact multiply
E1     tile                             bank select, alignment
E2     tile                             add, leading-one detection
E3     tile                             normalization, stochastic round, bank write
====== ================================ ==============================================

A beat that leaves S0 at edge X is in S1 after X, in S2 after X + 1, in T0 of
tile column C after X + 2 + C, and its accumulate is written into its bank at
edge X + 7 + C. The last accumulator write of a product is therefore at
X + 10, in tile column 3, where X is the edge at which its last operand left S0.

Control and reset run east with the data, one tile a cycle. The operand
rows reach every tile row in the same cycle, so all tiles of one column act in
the same cycle, and tile column C acts C cycles after column 0. A is carried
east unchanged. B is rotated by LANES_PER_TILE/2 elements at each hop so that
every tile takes its B elements from the same bits of its input. The lanes
read their A pair and B elements from the forward registers, which hold the
beat in T0. Release 1.1 held these bits a second time in input registers at
the west edge, loaded at the same edge.

Accumulate loop
~~~~~~~~~~~~~~~

Bank k mod 3 is written at the end of E3 and read in E1 three cycles later by
operand k + 3, so the loop E1-E2-E3 holds exactly three register stages and
needs no forwarding. Its length cannot grow. At SS each stage has about 770 ps
of logic at 1.000 ns (875 ps at release 1.2's 1.111 ns) after the scan
flip-flop's clock-to-output (about 115 ps), its setup (about 35 ps), 35 ps of
uncertainty and 5% derate. The bank select takes about 70 ps of the first
stage. Synthesis maps the loop in LVT, and the tile closes with at least
10 ps of setup slack at SS, which the timing with the reserved M7 tracks
filled takes from it.

Merge
~~~~~

The merge uses the lane's own adder in nearest-even mode. With W the edge of
the last accumulator write in a tile, the first merge add enters E1 at W + 1
and writes its sum into the result register at W + 3, and the second adds
bank 2 to it and writes the final C[i][j] at W + 6. The adder is busy in E1 at
W + 1 and W + 4, so the strip lets no operand or seed beat leave S0 in the six
edges after a last operand leaves it.

Drain
~~~~~

Each tile row has a drain chain of DN_W = 32 x LANES_PER_TILE/2 data bits and a
tag (valid, kind) that runs west one tile a cycle into the strip. Tile (R, C)
loads row 2R of its results into its chain register at edge W + 7 (local to
the tile) and row 2R + 1 at W + 8, and at every other edge takes what its east
neighbour sends. With the column skew this fills every chain with one beat a
cycle: the strip receives on chain R, in eight consecutive cycles, row 2R and
row 2R + 1 from tile column 0, then from columns 1, 2 and 3. The chain
register of tile column c carries row beats from W + 7 + c to W + 14 - c
(local to column 0), so a beat that a tile adds later than W + 14 (local to
that tile) meets no row beat on its way west.

The column path runs south. Each tile has a registered north input and a
registered south output of COL_W bits and a tag (valid, sum, link). A tile whose
north link bit is 0 is in the north row and starts the column results. Tile
outputs always drive the link bit high, and the top ties the north row's link
low. Both column beats pass one RNE adder of two stages whose second stage is
the south output, so each takes three cycles a tile:

* The maximum is taken on the way into the north input register, against the
  tile's own pair maximum, and then passes the adder with -0 added, which
  leaves every value unchanged.
* The head tile adds its two rows, RNE(C[2R][j] + C[2R+1][j]), which is the
  pair sum and the start of the running sum. Every other tile adds its pair
  sum to the running sum from the north.

The head starts the maximum at W + 7 and the sum at W + 8 (local), so the
south row's beats leave its output at W + 18 and W + 19. A tile also loads a
beat that leaves its south output into its own chain register, in a cycle
where neither its own row beat nor a valid beat from the east takes that
register, and drops it otherwise. In the south row the maximum and the sum
load their chains at W + 19 and W + 20. They must be an odd number of cycles
apart, or a beat from column c + 1 meets a load in column c. The strip takes
column results from the south row's chain only, and ignores column beats on
the other chains.

The strip holds a drain buffer for one product: eight rows and the two column
beats. It sends the selected beats in the order rows 0 to 7, column maximum,
column sum.

Column-result latency
~~~~~~~~~~~~~~~~~~~~~

========================================== ========
step                                       cycles
========================================== ========
merge of three banks                       6
head start of the sum                      2
head pair sum, two adder stages            2
three hops and adds down the column        9
load into the south row's chain            1
three hops west and the strip's buffer     4
drain register                             1
total (the requirement is 30)              25
========================================== ========

The latency is counted from the last accumulator write of the product (in tile
column 3) to the edge at which the column sum beat is first offered on the
drain port.

Intake rule
~~~~~~~~~~~

No stall ever reaches the array, so every wait is taken in S0. A product's
last operand leaves S0 only once every drain beat of the previous product has
been transferred at the drain port. Its merge then starts right after its last
write, two drains never meet in the array or the buffer, and the latency table
holds for every product. In the six edges after a last operand leaves S0, no
beat leaves S0. op_ready falls while S0 holds two beats.

Throughput
~~~~~~~~~~

A long product costs k cycles and the six-cycle merge gap. The workload is
eight back-to-back 8x8x192 products, each drained by rows, column maximum and
column sum with dr_ready high. Its figure, products per cycle, is the number of
products computed (16 x LANES_PER_TILE x 192 for each of the 8 products) over
the cycles from the first accepted operand to the last drain beat. The peak is
16 x LANES_PER_TILE (64), and the goal is 92% of it (59.0).

Reset
-----

Only control state is reset: valid bits, the sequencer, counters, the mode
register, the generators, status and the port registers. The data registers
(operands, banks, results) are not reset.

``mx_rst_n`` is sampled into a register in the strip. That register resets the
strip and starts a reset wave that runs east through the tiles with the
control, one tile column a cycle. Drain chain and column path registers clear
their valid bits while their tile is in reset, so a beat that meets the wave
is dropped. With e the first edge at which ``mx_rst_n`` is low and f = e + L
the first edge at which it is high again, the strip's control state clears at
edges e + 1 to f, and tile column C clears at e + 4 + C to f + 3 + C. A beat
heading west on a chain either meets the wave and is dropped, or reaches the
strip by edge e + 4, where it is dropped while the strip is still in reset.
That needs L of at least 4. The minimum reset length is 16 cycles, four times
that, and the bench tests it at 16. op_ready rises after edge f + 7, once tile
column 3 has left reset. Port behaviour during and after reset is given in
the interface manual.

Clock gating and scan
---------------------

Every register with an enable is clocked through ``mxu_clock_gate``, an ICG cell
whose test enable is ``scan_en``. A gate in front of reset state is also opened
while its reset is asserted, so that the synchronous clear is loaded. Every
flip-flop is a scan flip-flop and every reset is synchronous, because no ASAP7
scan flip-flop has an asynchronous reset.

A data register that is read only while a valid bit beside it is set loads
only in the cycles in which that bit is loaded high. In the tile these are the
drain chain's data register and the column path's input and addend registers. The drain
selection line is held while it and its input are all zeros, because a shift
would not change it.

Each tile has two scan chains: ``scan_in_e`` at the west edge to ``scan_out_e``
at the east, and ``scan_in_w`` at the east edge to ``scan_out_w`` at the west.
The top joins each tile row into one chain, from ``scan_in[R]`` east through
the row's e chains, across a turn at the east margin, and back west through
the w chains to ``scan_out[R]``. The strip has two chains of its own,
``scan_in[4]`` to ``scan_out[4]`` and ``scan_in[5]`` to ``scan_out[5]``.

Tile ports
----------

Widths are given for LANES_PER_TILE = 4 (AB_W = 160, CTL_W = 10, DN_W = COL_W
= 64, tags of 3 bits). Every tile output is driven by a register beside its
edge, and every tile input reaches only registers.

=========== ===== ======== ===== ==========================================================
port        dir   width    edge  meaning
=========== ===== ======== ===== ==========================================================
ab_in       in    AB_W     west  A pair (bits 31:0) and every B element (bits 32+16n)
ab_ctl_in   in    CTL_W    west  control word of the beat
mx_rst_n    in    1        west  reset wave from the west
dn_out      out   DN_W     west  drain chain data to the west
dn_out_tag  out   3        west  drain chain tag (valid, kind)
scan_in_e   in    1        west  scan chain e input
scan_out_w  out   1        west  scan chain w output
ab_out      out   AB_W     east  A pair unchanged, B rotated by LANES_PER_TILE/2 elements
ab_ctl_out  out   CTL_W    east  control word
rst_n_east  out   1        east  reset wave to the east
dn_in       in    DN_W     east  drain chain data from the east
dn_in_tag   in    3        east  drain chain tag
scan_out_e  out   1        east  scan chain e output
scan_in_w   in    1        east  scan chain w input
col_in      in    COL_W    north column data from the north
col_in_tag  in    3        north column tag (valid, sum, link)
col_out     out   COL_W    south column data to the south
col_out_tag out   3        south column tag
mx_clk      in    1        south clock
scan_en     in    1        south scan enable
=========== ===== ======== ===== ==========================================================

The control word holds, from bit 0: valid, seed, first, last, fresh (operand k
below 3), bank (2 bits, k mod 3) and the drain selection of the product (3
bits, meaningful with last). The strip computes every field. Bit positions
are named in ``mxu_pkg``.

``dn_out`` and ``col_out`` are meaningful only while the valid bit of their
tag is set. In other cycles they hold an earlier value, and after reset they
are unknown until their first valid beat.

A tile takes B elements n = 0 to LANES_PER_TILE/2 - 1 from ab_in bits
32 + 16n. The element that was at bits 32 + 16(n + LANES_PER_TILE/2) leaves on
ab_out at bits 32 + 16n, and the first LANES_PER_TILE/2 elements wrap to the
top.

The top ties ``col_in`` and ``col_in_tag`` of the north row, and ``dn_in`` and
``dn_in_tag`` of the east column, to zero.

Floorplan
---------

The die is a rectangle with the strip along its full west edge and the
sixteen tiles in a 4x4 array to its east. Tile origins lie on a grid common to
the standard-cell rows (0.27 um) and the M4, M5 and M6 tracks (8.64 um in y,
1.728 um in x), so that facing pins of neighbouring tiles share a track and
every neighbour net is a straight wire across its channel. The tile pitch
(tile and channel) is therefore a multiple of 8.64 um in y and of 1.728 um in
x, and the margins and the strip's east edge lie on the same grid.

The tile is sized from its synthesized area at 56% utilization. The outline
is fixed since RTL freeze, so the utilization at the floorplan follows the
synthesized area alone, and the floorplan rules check holds it within 2
points of 56%, a change of 3.6% in cell area. One commit always synthesizes
to the same netlist (the same at 2, 4, 8 and 12 threads), so the tolerance
covers no spread between runs. It covers the area's moves between releases:
55.5% in releases 1.0.1 and 1.2, and 57.0% in releases 1.3 and 1.4, since
synthesis maps in LVT alone. The spare cells enter after global placement and
add 0.8 points from there on. Channels
between tiles, and between the strip and tile column 0, are at most 10 um.
Margins on the north, south and east sides are about 6 um. The strip is about
30 um wide. Its width is set by the vertical buses: B at 128 bits to four
rows, four drain chains of 64 bits into the drain buffer, and control, which
may use M3, M5 and two thirds of M7.

The tile's pins follow the data flow:

===== ====================================================================== ========
edge  pins                                                                   layers
===== ====================================================================== ========
west  ab_in, ab_ctl_in, mx_rst_n, dn_out, dn_out_tag, scan_in_e, scan_out_w  M4, M6
east  ab_out, ab_ctl_out, rst_n_east, dn_in, dn_in_tag, scan_out_e,          M4, M6
      scan_in_w, each at the height of its west partner
north col_in, col_in_tag                                                     M5
south col_out, col_out_tag at the x of their north partners, mx_clk and      M5
      scan_en at the middle
===== ====================================================================== ========

The two scan chains take the two top slots of the west and east edges, so
``scan_in_e`` sits beside ``scan_out_w`` on the west and ``scan_out_e`` beside
``scan_in_w`` on the east. Every other west pin and its east partner share a
slot below them.

At the top, each op_data A pair enters at the height of its tile row, and B,
the control pins and the drain pins enter near the middle of the west edge,
beside the decoder and the drain buffer. The horizontal channels hold
standard-cell rows with taps placed by script, because the stock tap insertion
skips rows shorter than 14 um. The vertical channels hold wires only.

The strip's cells on the nets to tile column 0 stand against the strip's east
edge, each on the row that holds its tile pin's track: the row staging
registers with their output inverters (the scan flip-flops have only an
inverted output), the scan port buffers, and one receiving buffer for each
drain chain bit, which fans out to the drain buffer's segments. They are
fixed, repair leaves their nets alone, and the channel between the strip and
column 0 is open only on M4 and M6, so each of these nets is a straight wire
on its pin's track. The scan turns at the east margin join ``scan_out_e`` to
``scan_in_w`` of the same tile, on adjacent slots, so each turn is a short
wire in the margin and is held to the channel width plus 4 um like every
other neighbour net.

No cell of the top is placed on a net between two tiles. Such nets are kept
from placement's and repair's buffering from the floorplan on, because each is
a straight wire across a channel and any hold padding belongs inside the tile.

Tiles route on M1 to M6. The top routes on M1 to M7, and every third M7 track
over the whole die is kept free of signal and supply shapes for the chip's L2
request buses. No clock wire of the top is routed on M7, because every M7
track next to a reserved one will have an L2 wire beside it. M8 and M9 carry
the top's supply straps.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The reserved tracks lie at x = 0.016 + 0.192 k um from the die's west edge.
Tile origins are multiples of 0.192 um from that edge, so every tile sees the
reserved tracks at the same offsets and one tile extraction serves all sixteen
instances.

Sign-off extracts both levels with the reserved tracks empty. A second flat
timing run therefore puts a minimum-width M7 wire on every reserved track,
over the full height of the die and of the tile, extracts both levels with
every coupling capacitance kept, and takes each of these wires as an L2 wire
switching in the worst direction. Coupling between a design net and an L2 wire
counts twice for setup (opposite transition) and not at all for hold (same
transition). Coupling between two design nets is grounded once, as in
sign-off.

Launch and capture clocks share the tree, so no single factor bounds both.
The timing runs keep a factor of 1 on clock nets, and the clock arrival at
every register clock pin is also found with factors 0 and 2 on the clock nets.
Each of the 2,000 worst paths of every path group then loses its own worst
clock movement from factor 1: for setup the launch pin's late arrival at
factor 2 and the capture pin's early arrival at factor 0, and the reverse for
hold. Paths beyond those listed lose twice the largest movement of any pin.
This is pessimistic where the two clock pins share part of the tree, since an
L2 wire cannot be in two states under one clock edge. Setup at SS and hold at
SS and FF each pass when every bounded slack is at least zero. Port paths are
included, with their input and output delays held fixed.

The tile's M6 under the top's own M7 wires is not counted, by this run or by
sign-off, because neither level's extraction sees the other's wires.

Clocking
--------

``mx_clk`` is the only clock. The modes are ``func`` (1.000 ns) and ``shift``
(10 ns, scan_en high). The top's clock tree is built by script as an H-tree
from the ``mx_clk`` pin to the sixteen tile clock pins, with its leaf buffers
in the horizontal channels. The strip's registers hang on a branch matched to
the tile pin arrival plus the tile's own insertion delay. The insertion delay
to every register is about 500 ps at SS, which the integration notes give to
the core.

The tile's tree is built from its clock pin at the south edge with buffers of
drive 2 to 4 only. Each clock gate of the RTL gets a tree of its own below it,
so the register groups that the gates clock are the clusters of the lower
levels, and a leaf drives at most 64 clock pins. The slew aim at the register
clock pins is 55 ps at SS (about 40 ps at TT, against sign-off's limit of
60 ps), and the tree's own skew limit is the tile's 30 ps share. Release 1.1's
tree aimed at 33 ps with buffers of drive up to 16, and those buffers' own
power was most of the tree's.

Skew across all tiles and the strip is at most 100 ps, shared as 30 ps inside
a tile, 20 ps between tile clock pins and 50 ps between the strip and the
array. Each tile pads its own inputs for hold to the budgets of section Tile
port budgets, which take the 20 ps between tile clock pins, the strip's
50 ps and the derate on the unshared clock path (about 22 ps at FF, 27 ps
from the root), because the neighbour nets leave the top no room for cells.

The top's hold repair works to 6 ps past zero at SS and FF up to global
routing. Two builds of the top from one commit give the same database, so the
margin has no build-to-build spread to cover. It covers the difference between
the repair's own timing and sign-off's, which extracts with other via
resistances and times the fast corner in a session of its own (0.2 ps on the
last build, and up to 6 ps of fast-corner hold in a session that holds both
corners).

The last repair, on the routed top, works to 10 ps, and further for the
strip's registers that lose hold to the reserved M7 tracks. The chip's L2
wires on those tracks can switch with the strip's signals, which takes their
coupling away for hold. That moves the strip's clock pins by up to 6 ps at FF,
which the 10 ps cover, and speeds up nets with long M7 runs: one scan link of
112 um lost 11 ps in release 1.2's first run. Before that repair, the routed
top is therefore extracted with and without a wire on every reserved track,
and the flat design is timed at FF on both, with data nets' coupling to
those wires taken away and clock nets' kept. Each strip register's drop in
worst hold slack becomes more hold uncertainty at its clock pin, in that
repair alone. Paths into the tiles get none: they lost at most 1.9 ps
against more than 80 ps of slack, and a margin at a tile's clock pin would
pad every input of that tile. The strip's clock offset against the array
follows the tile's insertion delay in its view, so it moves only when the tile
is rebuilt with other content.

Power
-----

Each tile has M1 and M2 rails with M5 and M6 straps, and its supply pins are
its M6 straps. The top adds M8 and M9 straps over the whole die and joins them
to the tiles' and the strip's M6 through via stacks that avoid the reserved M7
tracks. The tile's IR-drop analysis is fed only at the points where those via
stacks land on its M6 straps, so that the drop along M6 between stacks is
counted in the tile's share. The static drop limit of 3% per rail is shared as
1.0% in the tile and 2.0% at the top, and the top is fed at discrete points on
its M9 straps.

The via stacks stand on M7 track k = 28 + 162 j of each tile (and of the die
for the strip), one every 10.368 um, so each lands beside a reserved track and
never on one. Their landing points on the tile's M6 straps, 132 a tile, are
the tile's feed points. The top's feed points are bumps on a 43.2 um grid for
each rail, on every second M9 strap, with VSS offset by half a step and each
bump spanning 16 um of its strap.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change
to the logic can be made in metal alone. A spare cluster is one run of cells
along a row. Its cells are LVT, the threshold that synthesis maps to, in the
smallest sizes that the flow allows (the xp sizes are barred from synthesis
and repair). The clock gate is the design's own master, the RVT ``ICGx1`` of
``mxu_clock_gate``, and the flip-flops are the design's own scan flip-flop.

===================== ======================== ====== ========================
role                  cell                     width  inputs held by
===================== ======================== ====== ========================
``nand_0``            NAND2x1_ASAP7_75t_L      0.324  TIELO
``nand_1``            NAND2x1_ASAP7_75t_L      0.324  TIEHI
``nor_0``             NOR2x1_ASAP7_75t_L       0.324  TIELO
``nor_1``             NOR2x1_ASAP7_75t_L       0.324  TIEHI
``inv_0``             INVx1_ASAP7_75t_L        0.162  TIELO
``inv_1``             INVx1_ASAP7_75t_L        0.162  TIEHI
``aoi22``             AOI22x1_ASAP7_75t_L      0.540  TIELO
``tie_high``          TIEHIx1_ASAP7_75t_L      0.162
``tie_low``           TIELOx1_ASAP7_75t_L      0.162
``oai22``             OAI22x1_ASAP7_75t_L      0.540  TIEHI
``xor2``              XOR2x1_ASAP7_75t_L       0.648  TIELO
``buffer``            BUFx4_ASAP7_75t_L        0.378  TIELO
``gate``              ICGx1_ASAP7_75t_R        0.972  ENA on TIELO, SE on
                                                      ``scan_en``, CLK on the
                                                      tree
``flop_0``            SDFHx1_ASAP7_75t_L       1.350  D on TIELO, SE on
                                                      ``scan_en``, CLK on the
                                                      gate, SI in a chain
``flop_1``            SDFHx1_ASAP7_75t_L       1.350  as ``flop_0``
===================== ======================== ====== ========================

Widths are in um, from the kit's LEF. A cluster takes 7.722 um of row, or
2.085 um2 at the row height of 0.27 um, and sixteen take 33.4 um2. The tie
cells' outputs hold every spare input of their own cluster and nothing else.
The logic gates' outputs are open. Each instance is named
``spare_C_R_role`` after its cluster's column C and row R on the grid, and
its nets ``spare_C_R_high``, ``spare_C_R_low``, ``spare_C_R_clock`` and
``spare_C_R_flop_N_out``.

The cluster's clock gate takes its clock from the level's tree like any
other sink and clocks the cluster's two flip-flops. Its functional enable is
tied low and its test enable is ``scan_en``, so the spare flip-flops take no
clock edge in functional mode and one at every edge in shift mode. Their SE
is on ``scan_en`` too, so in shift mode they load their scan input and shift
like every other flip-flop of the chain. They are stitched into the level's
chains, so full scan holds without exception and their scan links get hold
repair before the base layers are fixed. The spare flip-flops of each chain come
last in it, in a sweep of their own: in functional mode they hold their
power-up value, and there it reaches only the chain's scan output, which the
equivalence proof leaves out. Inside a chain it would reach the next
flip-flop's scan input, and the proof that ``scan_en`` masks it stays
undecided.

The timer takes a clock gate whose functional enable is tied low as closed
even while its test enable is high. Every mode's constraints therefore hold
a spare gate's enable high for the timer while that enable is on its own
cluster's TIELO net, so that the spare flip-flops and their scan links are
timed in shift mode and appear in the timing views. In functional mode that
only adds links that never switch. A gate that a change in metal puts to use
leaves the TIELO net and is timed as built. The clock figures
of the functional mode (insertion delay, skew) leave the spare flip-flops
out, because they take no clock edge there.

Clusters stand on a regular grid over the region that holds the level's own
logic. In the tile that is the core, 63.45 um square, with four by four
clusters at a pitch of 15.86 um. In the top it is the strip, 30.618 um wide
and 285.39 um high, with one column of sixteen clusters at a pitch of
17.84 um along its middle. The top's cells outside the strip are the clock
tree's buffers, the scan turns and the tie cells of the east margin, with no
logic of the function, so they get no cluster. Every point of a grid cell
lies within half a pitch in x plus half a pitch in y of its centre in
Manhattan wire: 15.86 um in the tile and 24.23 um in the strip. A cluster
stands within a few tenths of a micron of its grid point, where the free
sites allow, so the specification's limits on the worst distance from a
placed cell's centre to a cluster's centre are 16.5 um in the tile and
25.0 um in the strip.

Clusters keep out of a band of 3.0 um along every edge of the region that
holds pins, where the port registers sit, and at the top out of the column
from the westmost of the fixed cells that drive tile column 0 to the strip's
east edge. Taps and other fixed cells inside a cluster's run are stepped
over. The clusters are placed after global placement, in free sites found
from the core, the rows, the fixed cells and the keep-outs, and are fixed
before detailed placement legalizes the other cells around them. The gates
and tie cells take ``dont_touch`` at once. The clock gates and flip-flops
stay free until the tree and the scan links are built, because the tree
builder stops on a held flip-flop, and take ``dont_touch`` from the hook
after the tree on. That hook stops the flow unless every spare clock gate
hangs on a buffer of the tree and every spare flip-flop on its own gate.

Spares are counted apart in every figure that the specification compares
with a planned size: synthesis never sees them, so synthesized cells and the
cell counts by unit leave them out. They are counted in with every share and
budget that the layout carries: utilization after global placement, the SLVT
share, the hold cells' share, power and IR drop. Their tied inputs are
constants, and equivalence compares the final netlist with the RTL on the
function, where a spare drives nothing.

Budgets
-------

============================================ ================= ==================================
budget                                       limit             held by
============================================ ================= ==================================
tile utilization                             56%, within 2     floorplan rules check
                                             points
channel width                                at most 10 um     floorplan rules check
SLVT cells, tile and strip                   at most 35%       own measurement script
clock skew, all tiles and the strip          at most 100 ps    own measurement script
hold buffers                                 under 8% of area  own measurement script
free M7 tracks                               one in three      own measurement script
neighbour nets                               same track, at    own measurement script
                                             most channel + 4
                                             um long
static IR drop                               1.0% tile, 2.0%   sign-off ir
                                             top
column-result latency                        at most 30        bench figure
throughput                                   at least 59.0     bench figure
spare clusters                               16 a level        own measurement script
spare reach, tile and strip                  16.5 um, 25.0 um  own measurement script
============================================ ================= ==================================

Tile port budgets
-----------------

Every tile input reaches registers and every tile output leaves a register
beside its edge, so each neighbour path is register to register across one
channel. The budgets split the period between the driving tile, the channel
and the receiving tile (times in ps):

============================================ ============= ================
item                                         setup, SS     hold, FF
============================================ ============= ================
period, uncertainty                          1000, 35      8
driving tile, clock to output pin            at most 250   from 8 after its
                                                           own mean
channel wire (at most 10 um)                 10            0
skew between the two tiles' mean arrivals    50            20
derate on the unshared clock path            40            22
input delay, east and north inputs           350           -41
input delay, west inputs                     350           -99
output delay                                 715           0
left inside the receiving tile               615 - setup
============================================ ============= ================

The input delay is the sum of the driving tile's 250 ps, the channel's 10 ps,
the 50 ps of skew and the 40 ps of derate, and does not depend on the period.
The output delay leaves the driving tile its 250 ps and the 35 ps of setup
uncertainty, so it is the period less 285 ps (826 ps in release 1.2 at
1.111 ns).

For hold, a tile's own output hold check (output delay 0 at its mean clock
arrival and 8 ps of uncertainty) keeps every output pin from changing before
8 ps after that tile's mean, whatever the skew inside it. The receiving tile
then sees the change no earlier than 8 - 20 - 22 = -34 ps from its own mean,
and its budget of -41 ps leaves 7 ps. The west inputs of column 0 come from
the strip, whose registers may lie up to 50 ps outside the array's arrivals,
which span 50 ps. With 27 ps of derate where the strip's branch leaves the
H-tree at its root, less at least 28 ps of the strip register's own clock to
pin, the west budget is 28 - 100 - 27 = -99 ps. Every tile pads its own
inputs to these budgets, because the neighbour nets leave the top no room for
cells. Release 1.1 used -72 ps on every input, which padded the east and
north inputs about 30 ps more than needed and the west inputs about 27 ps
less than the strip's allowance.

In shift mode the output delay is 9715 ps. Inputs are driven by a BUFx2 cell
and outputs load 3 fF. ``scan_en`` comes from the top's buffer tree
with an input delay of at most 700 ps.

RTL freeze
----------

The RTL is frozen at commit 3d1be0d, after both levels were routed and
signed off on it. The die outline at freeze is 313.092 x 285.39 um
(89,353 um2), with the tile at 63.45 x 63.45 um on a 69.12 um pitch. A later
change to the RTL needs a reason from a report, a review finding or a failing
test. Release 1.1 was such a change, made as an ECO on the release 1.0.1
database, in which a first operand while a product is open sets ``st_error``
(section Banks and merge). From release 1.2 it is part of the RTL and the
testbench, and every level is built from them. Release 1.1's database is
rebuilt from its own commit, cbbe4d0. Release 1.3, the 1.0 GHz grade, keeps
release 1.2's RTL: restructured logic in the multiplier and the accumulate
loop was tried and gave no setup at sign-off once synthesis mapped in LVT
(run record Speed grade at 1.0 GHz). Release 1.2's database is rebuilt from
its own commit, 4abc060. Release 1.4 keeps the same RTL and adds the spare
cells of section Spare cells in the layout alone; release 1.3's database is
rebuilt from its own commit, 502578f. Release 1.5 was a change in metal alone
on release 1.4's routed top, in which an operand not marked first that is
accepted while no product is open sets ``st_error`` (section Banks and merge).
It was signed off and not released, and its patches and scripts run at their
own commit, 48b0770 (run record Release 1.5). Release 1.6 puts that term into
the RTL, consumes a mode packet at the edge that accepts it (section Stages),
and builds both levels from that RTL. Release 1.4's database is rebuilt from
its own commit, b8514bc.
