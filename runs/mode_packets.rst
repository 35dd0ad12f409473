Release 1.6: mode packets consumed when taken
=============================================

Release 1.6 changes the strip's input buffer and puts release 1.5's
``st_error`` term into the RTL. Both levels are laid out again from that RTL.

The defect
----------

The testbench as locked for this release models the input buffer with no
place for a mode packet, as the interface manual states (Timing at the
ports). On release 1.4's RTL with release 1.5's patch, 13 of its 19 runs
failed:

.. code-block:: text

   test=short,seed=1      FAIL  BENCH FAIL test=short edge=30: op_ready 0 with 1 beats in the input buffer
   test=packets,seed=2    FAIL  BENCH FAIL test=packets edge=36: op_ready 0 with 0 beats in the input buffer
   test=special,seed=1    FAIL  BENCH FAIL test=special edge=4564: op_ready 0 with 1 beats in the input buffer

The port stored every beat but the reserved ones
(``store = accept & ~(op_type[2] & op_type[1])``), so a mode packet took an
entry of S0, and the strip loaded the mode register only when the packet
left S0 (``leave & head_mode``). A packet behind a last operand that waited
for a held drain therefore held the second entry, and op_ready stayed low
with one beat in the buffer for as long as dr_ready stayed low. With
dr_ready high, a packet taken during the six-edge merge gap left S0 at the
end of the gap and took that edge from the next operand. The drains were
right, because the selection that a last operand used was the mode register
at its departure, and the buffer's order made that the selection in force at
its acceptance.

The fix
-------

``mxu_op_port`` stores operand and seed beats alone
(``store = accept & (~op_type[2] | (op_type == OP_SEED))``). The mode register
(``port_mode_q``, which already followed the port for ``st_busy``) is the
only one, loaded at the edge that takes the packet, and each S0 entry keeps
the three selection bits in force when its beat was taken (``head_sel``,
``second_sel``). A last operand reads them for its control word's
selection, the drain buffer's ``start`` and ``start_sel``. The S1 mode
register and its clock gate are gone, and three flip-flops a S0 entry are
added. The term ``accept_unopened = accept_operand & ~op_type[0] & ~open_q``
on ``st_error`` is release 1.5's patch.

========================================= ================================== ==============================
bench (19 runs of ``make bench``)         release 1.4 RTL, release 1.5 patch release 1.6 RTL
========================================= ================================== ==============================
random (seeds 1 to 3), short (1, 2)       fail, op_ready 0 with 1 beat       pass
reset (1, 2), special, packets (1, 2)     fail (packets 2 with 0 beats)      pass
unopened_after_reset, last_unopened,      fail, op_ready 0 with 1 beat       pass
error_causes
workload                                  pass, 60.87 products a cycle       pass, 60.87
first_while_open and four other           pass                               pass
unopened cases
column latency, every run                 25 cycles where it ran             25 cycles
========================================= ================================== ==============================

``signoff run signoff/mxu.toml --only lock,design,bench`` passed on the new
RTL (lock 3 of 3, design 14 of 14, bench 15 of 15). Sign-off's design file
runs ``error_causes``, which covers ``first_while_open`` and every case of
the new term, in place of ``first_while_open``, since it takes twelve runs
at most.

``make st-error-mutants`` takes ten hand-written mutants, rebased on the new
RTL: the three of the restart term, four of the new term (removed, open flag
inverted, ``op_type[1]`` for ``op_type[0]``, any beat for an operand) and
three of the fix (a mode packet stored again, the selection read from the
mode register at departure, the second entry loaded from the head's
selection). Each is caught: the mode packet stored by 13 runs, the selection
at departure by 10 (a watchdog in ``packets``), the second entry's selection
by 4.

Layout
------

The tile's inputs did not change. Its DEF, netlist, LEF, Liberty views and
parasitics from this commit equal a build of b8514bc byte for byte, and its
GDS differs only in the time stamps of its library and structure records. The top was
synthesized and laid out again by the same flow, with the outline, pins and
pin order fixed by the same scripts.

The top's flow figures at each stage, against release 1.4's top as rebuilt
from b8514bc at the same thread count (flow estimates; sign-off's are in the
run record Releases):

============= ========================== ==========================
stage         release 1.4                release 1.6
============= ========================== ==========================
clock tree    setup +56.0, hold +6.1 ps, setup +85.9, hold +6.6 ps,
              679 hold cells             1,063 hold cells
global route  +56.2, +6.3 ps, 837        +95.3, +6.6 ps, 1,171
final         +62.7, +10.1 ps, 985,      +90.3, +10.1 ps, 1,371,
              11,712 cells               12,020 cells
============= ========================== ==========================

Global routing ended with 12 overflowing tracks (release 1.4: 6), and the
detailed router left 0 violations. The development build and the clean
clone's build of the same sources wrote the same top DEF byte for byte.

The new top has 386 more hold cells. Traced from each hold chain to the pin
that it feeds, 1,034 of them now pad the input paths from ``op_data`` into
the two entries of the input buffer (212 in release 1.4), and fewer pad the
S2 registers (123 against 197). The strip's clock branch also landed later
against the array at the clock tree (strip mean 436.6 ps against the tile
pins' 258.9 ps plus 159.6 ps of tile insertion at SS, release 1.4: 427.2 ps
against 257.0 ps plus 159.6 ps). Why the repair chose the input paths was not
traced further. Sign-off's figures of the release run:

=================================== ============ ============
figure                              release 1.4  release 1.6
=================================== ============ ============
top setup at SS                     +72.8 ps     +107.4 ps
top hold at FF                      +7.6 ps      +9.1 ps
block power at TT, workload         108.90 mW    108.85 mW
strip hold cells' share of area     3.21%        4.72%
hold at FF, M7 tracks filled        +2.4 ps      +0.6 ps
tile views, most optimistic         +3.2 ps      +7.7 ps
=================================== ============ ============

The top's worst setup path now runs from ``mx_rst_n`` into the ``st_busy``
register. With the reserved M7 tracks filled the worst hold at FF is a scan
link between two bits of the S1 register on different clock leaves (+11.3 ps
less 10.7 ps of clock movement). Both pass. The tile's views read their
largest optimism on the hold of tile (2, 0)'s drain outputs into the strip
at SS, within the 10 ps allowed.

Throughput with mode packets
----------------------------

The bench's workload run sends one mode packet before eight 8x8x192
products. A scratch copy of the bench, not kept in the project, sent a mode
packet (selection 111) before each product as well, on the old RTL (release
1.4's with release 1.5's patch) with its own bench of 48b0770 and on the new
RTL with the locked bench:

============================ ============= ==============
workload                     old RTL       release 1.6
============================ ============= ==============
one mode packet              1,615 cycles  1,615 cycles
a mode packet each product   1,622 cycles  1,615 cycles
============================ ============= ==============

On the old RTL each packet taken during a merge gap took one edge from the
next product's first operand; on the new RTL the packets cost nothing.
