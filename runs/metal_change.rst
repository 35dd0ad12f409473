Release 1.5: st_error for an operand taken while no product is open, in metal
=============================================================================

From release 1.5 an operand beat that is not marked first (``op_type`` 000 or
010) and is taken while no product is open also sets ``st_error``. The change
is made in metal alone on release 1.4's routed top: only M1 to M4 and V1 to V3
change, and the tile is release 1.4's. The RTL, model and bench changes are
patches in ``eco/`` that make applies to a copy (``make metal-sources``), and
the layout change is ``flow/metal/change.tcl`` on release 1.4's routed top as
make rebuilds it (``make metal-layout``).

Release 1.5 was signed off and not released. Release 1.6 builds the same
term in the RTL (run record Release 1.6: mode packets consumed when taken),
and the make targets named here run at commit 48b0770.

Equation and gate mapping
-------------------------

The patched strip gives the status register the next state::

   accept_unopened = accept & ~op_type[2] & ~op_type[0] & ~open_q
   st_error_next   = rst_n & (st_error | accept_reserved | accept_restart | accept_unopened)

In release 1.4's netlist the register's D pin is driven through two inverters
(``_16153_``, ``_16154_``) from an AO332 (``_16152_``) whose output, X, is the
old next state with ``rst_n`` already in each of its products. The new next
state is therefore X | (rst_n & ~open_q & ~op_type[0] & ~op_type[2] & accept),
ORed in ahead of the two inverters, which stay as they are. The sampled reset
must be in the new term, because the reset clears the register even where
``accept`` is high (``op_ready`` is a register and can be high in the first
cycle of a reset). The scan flip-flops have QN only, so the reset arrives as
~rst_n and ``open_q`` through the inverter by which X reads it. The late port
signals enter nearest the register: ``accept`` at the AOI22 and the op_type
bits one gate before it.

============================== ======== ===================================== =================================
net                            spare    inputs                                function
============================== ======== ===================================== =================================
``metal_st_error_open_clear``  NOR2     ~rst_n (``_04340_``), open_q          rst_n & ~open_q
                                        (``_12594_``)
``metal_st_error_type_clear``  NOR2     op_type[0] (``port_buffer_net3388``), ~op_type[0] & ~op_type[2]
                                        op_type[2] (``net4199``)
``metal_st_error_term_low``    NAND2    the two above                         ~(rst_n & ~open_q & ~op_type[0]
                                                                              & ~op_type[2])
``metal_st_error_term``        INV      the above                             rst_n & ~open_q & ~op_type[0]
                                                                              & ~op_type[2]
``metal_st_error_next_low``    AOI22    X (``_12595_``) and TIEHI, the term   ~(X | term & accept)
                                        and accept (``net4198``)
``metal_st_error_next``        INV      the above, into ``_16153_``           X | term & accept
============================== ======== ===================================== =================================

The script finds each signal by query: the register by name, the inverter
chain and X by walking back from its D pin, the fan-in cone of X, ``~rst_n``
and ``~open_q`` as the QN nets of their registers, ``open_q`` as the inverter
of that QN that feeds the cone, the op_type bits as the latest net of each
port's buffer tree that the cone reads (so the ports' hold buffers stay on the
new paths), and ``accept`` as the AND3 that the buffer trees of ``op_valid``,
``mx_rst_n`` and ``op_ready`` meet in, taken after its hold buffer. It stops
if any net that it routes again carries wiring on M5 or above. The buffered
sampled reset that X itself reads (``net1016``) has wiring on M5, which is
why the term takes ~rst_n from the register's own QN net (M1 to M3).

Cluster used and spares left
----------------------------

The script picks the strip cluster nearest the centroid of the pins that the
change joins: ``spare_0_9`` at (11.34, 169.29) um, 21.7 um from it. Six of
its cells are used (``build/metal/final/spares_used.txt``): ``nor_0``,
``nor_1``, ``nand_0``, ``inv_0``, ``aoi22`` and ``inv_1``. Its ``nand_1``,
``oai22``, ``xor2``, ``buffer``, clock gate and two flip-flops stay tied, as
do the other fifteen strip clusters and all 256 tile clusters. The AOI22's A2
moved from the TIELO net to the cluster's TIEHI net, and the used cells' other
inputs left their ties. ``make measure-spares`` on the changed top takes the
list and holds every other spare to release 1.4's rules.

Routing
-------

The scratch session reads release 1.4's DEF, makes the change's connections,
and holds every other net as special wiring: 17,294 nets, their shapes copied
from their routes, including the clock nets and the nets that have no wire.
Only the 14 nets whose pins changed are left to the router, on M2 to M4
(``set_routing_layers -signal M2-M4``, ``detailed_route`` with M4 as its top
layer). The router reported 0 violations, and the run repeats byte for byte at
8 threads.

================================ ===== ========= ===============
net                              pins  length    layers
================================ ===== ========= ===============
``_04340_`` (~rst_n)             5     21.56 um  M1 to M4
``_12594_`` (open_q)             4     22.48 um  M1 to M4
``_12595_`` (X)                  2     22.88 um  M1 to M4
``net4198`` (accept)             5     23.77 um  M1 to M4
``net4199`` (op_type[2])         5     22.61 um  M1 to M4
``port_buffer_net3388``          7     22.27 um  M1 to M4
(op_type[0])
``metal_st_error_next``          2     20.05 um  M1 to M4
``metal_st_error_next_low``      2     0.68 um   M1 to M4
``metal_st_error_open_clear``    2     0.94 um   M1 to M4
``metal_st_error_term``          2     0.38 um   M1, M2
``metal_st_error_term_low``      2     1.06 um   M1 to M4
``metal_st_error_type_clear``    2     1.09 um   M1 to M4
``spare_0_9_high``               8     2.76 um   M1 to M4
``spare_0_9_low``                7     5.04 um   M1 to M4
================================ ===== ========= ===============

``flow/metal/splice.tcl`` then replaces the 8 changed nets and adds the 6 new
ones in the NETS section of release 1.4's DEF and keeps every other line of
it. The GDS is streamed from that DEF by the flow's own step in a work folder
of the change, with the tile's GDS merged in.

.. image:: mxu_metal_change.png

The strip from x 0 to 24 um and y 152 to 176 um, with the change's 14 nets
highlighted: the status register and the port logic at the west edge, the
cluster at x 11 to 14 um.

Frozen layout
-------------

Sign-off's frozen check compares the changed top with release 1.4's routed
top as rebuilt (``build/metal/start/mxu.def``), keeping the base layers,
ports, pins, pin order, outline and clock tree, and the layers V4 and M5 to M9:

================ =====
figure           value
================ =====
cells_added      0
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    14
================ =====

Each of the sixteen items (base layers, ports, pins, pin order, outline, clock
tree, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9) found 0 changes. These five
figures are the change's own targets in ``signoff/mxu_metal.toml``.

Timing of the new paths
-----------------------

``make metal-timing``, func mode, the tiles as their views, release 1.4's
top before and the changed top after (ps):

============================ ========= ========= ========= =========
figure                       SS before SS after  FF before FF after
============================ ========= ========= ========= =========
setup WNS, sign-off RC       +73.1     +71.2
hold WNS, sign-off RC                            +7.6      +7.6
``st_error`` setup           +187.0    +99.8
``st_error`` hold                                +20.1     +40.8
setup WNS, flow RC           +66.9     +64.0
hold WNS, flow RC                                +10.1     +9.7
============================ ========= ========= ========= =========

The worst setup path into ``st_error`` still starts at ``op_type[0]`` and now
runs through the old AO332 and the new AOI22 and inverter: the wire to the
cluster and back (X, 22.9 um, and the new next state, 20.1 um) and the two
new gates cost 87 ps at SS. The worst path through each input of the used
gates (setup at SS, hold at FF, sign-off's parasitics): NOR2 ``~rst_n`` +711.9
and +80.3, NOR2 ``open_q`` +699.4 and +82.8, NOR2 ``op_type[0]`` +151.2 and
+66.0, NOR2 ``op_type[2]`` +194.9 and +49.5, AOI22 X +99.8 and +64.6, AOI22
``accept`` +202.6 and +40.8. The new paths from the ports pass the ports' hold
buffers, so hold at FF improved on the register (+20.1 to +40.8 ps). No hold
fix was needed. The top's worst setup path is elsewhere (``op_type[1]`` into
the input buffer's second-entry clock gate) and moved from +73.1 to +71.2 ps,
1.1 ps of it in the mean clock arrival that the input budget counts from. Hold
at FF did not move.

Equivalence
-----------

Sign-off's equivalence checks prove the changed netlist equal to the patched
RTL (rtl, 4,351 of 4,351 registers) and to its resynthesis (equiv).
``make metal-equivalence`` proves the same with the project's equivalence
tool (EQUIVALENT). Against the frozen RTL, sign-off's rtl check
(``-D design=design.json``) fails with "1 of 4351 registers' next states
differ from the RTL: u_strip.st_error", and ``make metal-equivalence-frozen``
finds the output ``st_error`` alone different. That check was seen to fail
when the patched RTL was given to it as the frozen one ("the changed netlist
proved equal to the frozen RTL").

What failed on the way
----------------------

* The first script took ``op_valid``'s port net itself as the buffered
  signal, since the search kept the first net of a tree that the cone did not
  read, and stopped with "no gate takes op_valid, mx_rst_n and op_ready
  together". The search now collects each port's whole buffer tree.
* Global routing stopped at GRT-0029 on ``u_tile_3_0/col_out[0]``: nets with
  no wire (the south row's unconnected ``col_out`` bits) had been left
  regular, and the router tried them on M2 to M4. Every net but the change's
  is now made special, with or without a wire.
* ``net1016``, the buffered sampled reset that X reads, has wiring on M5; a
  first mapping on it would have changed M5. The term takes ~rst_n from the
  register's QN net instead, and the script stops on such a net.
* In the first clean run of release 1.5 (3bf1b57) the changed top's abstract
  differed from release 1.4's in 288 lines: the VDD and VSS PIN statements
  stood first instead of last, with the same shapes, and ``make
  metal-lef-match`` failed. The change's database had been read from the DEF,
  which lists the supply pins first, while the flow's database holds them
  after the signal pins, and the abstract follows the database's order.
  ``flow/metal/finish.tcl`` now reads a copy of the DEF with the supply pins
  last. The abstract written from that database equals release 1.4's
  (7,774 lines); the DEF, netlist and GDS of the change did not change.
* ``make metal-synth`` first rebuilt the tile, because a target variable
  naming the patched RTL reached its prerequisites. It is now private to the
  rule. The tile came out byte for byte release 1.4's.

Not checked
-----------

Sign-off's DRC of the top runs on 186 of 928 windows drawn at random. In the
development run and in the first clean run one window of the sample (x 0 to
18.9 um, y 150.7 to 170.2 um) held all 14 changed nets and the cluster, and
the deck reported no judged marker; the stock markers of the whole sample
(94,189) are as many as on release 1.4's top. The figures above are the same
in the development build and in the first clean run (runs/release.rst), whose
layout of the change is the same DEF byte for byte.
