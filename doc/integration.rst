Integration notes
=================

Mortar-MXU is delivered as one hardened block, ``mxu``, that contains sixteen
copies of the hardened tile ``mxu_tile``. The core places it with its west
edge facing the vector unit, where every port lies.

Clock
-----

``mx_clk`` is the only clock of the block and drives no logic outside it. The
core owns the clock-domain crossings of both streams. The block's clock tree
starts at the ``mx_clk`` pin. Its insertion delay to the registers, measured
on the routed top over all 45,215 flip-flops, has a mean of 371 ps at SS
(360 to 399 ps) and 238 ps at FF (221 to 245 ps); the plan allowed about
500 ps. The
port budgets below count from the mean clock arrival at the block's own
registers, so the core's timing of the block must add that insertion delay to
the pin-to-register figures.

Port budgets
------------

========================== ============ ==========================================
ports                      budget       note
========================== ============ ==========================================
op_valid, op_type, op_data input 500 ps driven by a BUFx4 cell, from the vector unit
mx_rst_n, dr_ready         input 500 ps
dr_valid, dr_kind,         output 555   5 fF load
dr_index, dr_data          ps
op_ready, st_busy,         output 610   5 fF load, travel farther to the issue logic
st_error                   ps
scan_en, scan_in,          3 ns in shift only; scan_en is held low in functional mode
scan_out                   at 10 ns
========================== ============ ==========================================

Reset
-----

``mx_rst_n`` is synchronous and must be held low for at least 16 cycles of a
running ``mx_clk``. The interface manual gives what the ports show during and
after reset.

Routing and power over the block
--------------------------------

Every third M7 track over the whole die is free of the block's signal and
supply shapes, for the chip's L2 request buses. The block's own M7 wires run on
the other two tracks, and no clock wire of the block uses M7. M8 and M9 carry
the block's supply straps, which the chip feeds at the points that the
specification states.

Views
-----

The hand-off holds the block's GDS, LEF and netlist, Liberty views at SS and
FF, the SDC of each mode, the SPEF and the flat timing report. Their status is
listed in the README.
