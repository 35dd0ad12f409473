Tile: clock tree, routing and sign-off
======================================

The tile was taken from placement through its clock tree, repair, routing,
fill and GDS, and its timing views were written from the routed layout, one
corner a session, from the functional constraints without the drivers file.

First sign-off of timing and layout
-----------------------------------

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out_e, scan_out_w
    FAIL  slack        28 of 30 items passed
            fail hold/func/FF: -0.000245 ns (at least 0), col_in_tag[2] to u_col_path.link_q$_DFF_P_/D

* The scan outputs were tied in the RTL, so the flow's port buffering skipped
  them, and the stitch later joined the chain's last flip-flop straight to
  the port. The stitch script now puts a port buffer on every scan output.
* The flow had re-read only its own constraints after the tree, without the
  drivers file. The clock port's driver spreads the early and late clock
  paths by about 8 ps at FF, and the timer gives no credit for that part of
  the path, so one padded input missed by 0.245 ps at sign-off while the
  flow read +10 ps. The tree step now reads the drivers file too.
* Hold repair with plain buffers took 8.5% of the cell area, over the 8%
  budget. Hold repair alone may now use the HB delay cells (4.6%). Freed for
  every stage, they had leaked into the clock tree and the port buffers.

Figures
-------

============== ========= ===== ========= ========== ===== ======= ========== ====== ==========
stage          WNS (ps)  TNS   hold (ps) overflow   DRC   cells   area (um2) SLVT   hold cells
============== ========= ===== ========= ========== ===== ======= ========== ====== ==========
place          +46.9     0     -         -          -     -       -          -      -
tree, repair   +32.8     0     +10.0     -          -     17,310  2,435.5    4.4%   4.60%
global route   +22.2     0     +10.0     0 (30.6%)  -     17,552  2,456.5    4.4%   5.28%
detailed route -         -     -         -          0     -       -          -      -
sign-off       +38.1 SS  0     +9.2 FF   -          0     17,553  2,456.6    -      -
============== ========= ===== ========= ========== ===== ======= ========== ====== ==========

Clock insertion at sign-off is 148.1 ps at SS and 86.5 ps at FF, with 10.0 ps
of skew (the tile's share is 30 ps) and 3.3 ps of port skew. IR drop is
0.28% against the tile's 1.0%, fed only at the top's via-stack points on M6.
DRC finds nothing beyond the 16,166 markers that stock blocks also show.

Worst setup path at SS, inside the accumulate loop's first stage:

::

    Startpoint: g_lane[1].u_lane_odd.m2_y_bank$_DFF_P_
    Endpoint: g_lane[1].u_lane_odd.u_adder.e1_big_significand[5]$_DFF_P_
                                        0.0381   slack (MET)

The whole sign-off run then failed only ``record``, because runs/signoff.csv
had no row for the tile yet.
