Release 1.1 ECO: st_error on a first operand while a product is open
======================================================================

From release 1.1, an operand marked first (``op_type`` 001 or 011) that is
accepted while a product is open also sets ``st_error``, which stays set
until reset. In the strip the register's next state gains the term
``accept_first & open_q``. The frozen RTL and the released layout stay as
they are. The RTL change is a patch applied to a copy, and the layout change
is a script on the released top's routed database (``flow/eco/st_error.tcl``,
``make eco-layout``).

Change in the layout
--------------------

The new term is built from the sampled reset, the port's ``op_valid``,
``mx_rst_n``, ``op_type[0]`` and ``op_type[2]`` behind their port buffers, and
the ``open_q`` and ``op_ready`` registers. The scan flip-flops have only QN, so
the three register terms arrive inverted:

========================= ======== =========================================
cell                      master   function
========================= ======== =========================================
``eco_st_error_open``     NOR3x1   ``open_q & op_ready & ~op_type[2]``
``eco_st_error_accept``   NAND3x1  ``~(op_valid & mx_rst_n & op_type[0])``
``eco_st_error_enable``   NOR2x1   the above and the sampled reset
``eco_st_error_set``      AO21x1   old next state OR both terms
========================= ======== =========================================

The OR gate is inserted ahead of the two hold buffers on the register's D
input, so the new paths from the ports keep the released hold padding. The
script finds the registers by name, the port nets by walking each port's
buffer chain, and the old next state by walking back from the D pin through
those buffers. Each new cell takes the room of the nearest decap cell that is
wide enough: three decap cells (``FILLER_593_153``, ``FILLER_589_151``,
``FILLER_587_150``) were taken out beside the register, and one filler was
put back. Detailed placement ran with every other cell locked and moved
nothing. Only the 12 nets whose pins changed lost their wires, and the
incremental global route and detailed route left 0 violations (the 1,064
cell-level markers that the router does not count are the same as on the
released top).

Sign-off's frozen check against the released DEF, keeping ports, pins, pin
order, outline, clock tree and placement:

=============== =====
figure          value
=============== =====
cells_added     4
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   12
=============== =====

Fill cells are not counted as cells there, so no name is excepted.

Timing
------

Setup and hold were read in func mode with the tile's views, one corner a
session (``make eco-timing``). No repair was needed.

=============================== ========= ========= ========= =========
figure (ps)                     SS before SS after  FF before FF after
=============================== ========= ========= ========= =========
setup WNS, sign-off parasitics  +88.4     +90.4     +316.2    +316.3
hold WNS, sign-off parasitics   +14.3     +14.3     +6.4      +6.4
``st_error`` setup, sign-off    +259.6    +233.3    +407.4    +392.5
``st_error`` hold, sign-off     +33.5     +39.7     +12.1     +13.9
setup WNS, flow extraction      +82.3     +82.3     +314.0    +314.0
hold WNS, flow extraction       +6.9      +6.9      +6.4      +6.3
``st_error`` setup, flow        +258.1    +229.2    +405.9    +390.7
``st_error`` hold, flow         +34.2     +38.9     +11.6     +13.5
=============================== ========= ========= ========= =========

Before is the released top with the released sign-off's parasitics, after the
ECO with its own sign-off's. The worst setup path into ``st_error``
(``op_type[1]`` through the reserved-type decode) passes the new AO21, which
costs 26 ps at SS and 15 ps at FF, and the new paths from ``op_valid`` and
``op_type[0]`` pass the same two hold buffers as the old ones. The worst
paths of the top are elsewhere and moved by at most 2 ps.

Sign-off
--------

``make eco-signoff`` runs ``signoff run signoff/mxu_eco.toml`` with the same
limits as the released top, on the ECO's DEF, GDS and netlist, and with the
resynthesized patched RTL (``build/eco/synth/mxu.v``, 7,974 cells) as
``files.synth``. It gave SIGNOFF PASS with 31 checks passed, the record
check included, and antenna, rebuilt and faults not applicable. The run
before it wrote the ECO's rows of ``runs/signoff.csv`` (``--record``).
A whole run took 42 to 46 minutes at
``-j 4``, about 40 of them in the mutants and DRC.

================== ================ ================
figure             released top     ECO
================== ================ ================
setup slack, SS    +89.3 ps         +89.3 ps
hold slack, FF     +6.1 ps          +6.2 ps
cell area          2,419.14 um2     2,419.64 um2
wire length        167,659 um       167,676 um
power              108.78 mW        108.78 mW
DRC, judged        0                0
DRC, stock markers 92,758           92,760
================== ================ ================

``make eco-equivalence`` proves the ECO netlist equal to the patched RTL with
the tile a black box, the scan outputs removed and ``scan_en`` held low
(EQUIVALENT in 5 s). Against the frozen RTL the same check fails, at
``st_error``.

What failed on the way
----------------------

* The first make call of the ECO rebuilt the tile and the top. The ECO
  scripts stood in ``flow/`` beside the flow's hooks, and every file there
  is a prerequisite of both levels' placement. The scripts moved to
  ``flow/eco/``, and the released build was restored from its kept copy, so
  ``make top-final`` has nothing to do again.
* Sign-off's netlist reader refused the first ECO netlist, because each new
  net carried the name of the cell that drives it. The nets now have names of
  their own.
* An except list naming the new cells and the removed decap cells failed the
  frozen check, because added cells and fill change nothing that is kept.
* Sign-off's record check has no row for ``mxu_eco`` until a run with
  ``--record``.

Not checked
-----------

Sign-off's DRC ran on 186 of the die's 928 windows, drawn at random. The
router's own check of every wire found no violation. In release 1.1's run
the draw was the same as here, and the window clips in the check's folder
show that one window (x 0 to 11.7 um, y 156.9 to 167.9 um) holds the four
ECO cells (x 8.1 to 9.4 um, y 158.5 to 160.2 um) and the wires of all 12
rerouted nets (x 1.3 to 9.7 um, y 158.6 to 166.2 um, read from the ECO's
database). Its deck reported no judged marker there.

Project checks on the ECO layout
--------------------------------

``make eco-checks`` runs every project check on the ECO's top with the
released tile, into build/eco/checks. It needed three calls. The ECO's
sign-off was run again while the first call read its outputs, and
``m7-filled``, ``view-match`` and ``handoff-sdc-check`` failed there on missing
files. The layout did not change, and the three passed when run again on the
new outputs. ``measure`` and ``block-view-match`` ran on the outputs of the
sign-off run before, of the same layout. The flat timing ran again for the
hand-off on the new outputs and gave the same figures.

======================= ===========================================================
check                   result on the ECO layout
======================= ===========================================================
flat timing             setup +23.8 ps at SS; hold +12.2 ps at SS and +6.4 ps at FF;
                        neighbour pairs +334.9, +12.2 and +15.2 ps
skew                    53.5 ps at SS, 20.4 ps at FF
cells                   strip 12,927 (released 12,923); SLVT 0.2%; hold cells 7.04%
                        in the strip, 5.42% over the block
M7, neighbours          0 shapes on reserved tracks; 0 of 4,648 nets fail
scan shift, reset       six chains shift; no control output unknown after reset
filled M7 tracks (S1)   setup +17.5 ps at SS; hold +13.8 ps at SS (released +13.4),
                        +4.3 ps at FF
block LEF, L2 trial     every rule holds; 1,631 of 1,631 nets on their tracks
view matches            tile views as released; block views +7.9 to -9.7 ps
constraints             32 worst slacks within 0.72 ps of the ECO's sign-off
======================= ===========================================================

In release 1.1's clean-checkout run (runs/release.rst) ``make signoff`` ran
``make eco-checks`` once, after the ECO's sign-off had ended, and every step
passed in one call with the figures of the table above.

``make eco-handoff`` then wrote release 1.1's hand-off to build/eco/handoff,
with its manifest naming the ECO's sign-off report and ``eco-layout`` as the
top's target. The block-view-match verdict in it is the one of the first call.
