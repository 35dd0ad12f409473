Speed grade at 1.0 GHz
======================

Release 1.3 closes the block at ``mx_clk`` 1.000 ns in functional mode at SS
(0.63 V, 100 C), with the same uncertainty, outline, pins, layers, reserved
M7 tracks and function as release 1.2 at 1.111 ns. The functional port
budgets scale with the cycle (operation stream and ``dr_ready`` 450 ps,
``dr_data`` and ``dr_valid`` 500 ps, ``op_ready`` and status 550 ps),
``scan_in`` takes 250 ps in functional mode, and the power goals are 6.5 mW a
tile and 110.0 mW for the block at TT. The tile's input budget stays at
350 ps and its output budget falls from 826 to 715 ps (specification, Tile
port budgets).

First run: release 1.2's RTL and flow at 1.000 ns
-------------------------------------------------

Commit b068e8c holds release 1.2's RTL and flow with the constraints of
both levels at 1.000 ns. Both levels were built from it through the clock
tree, global routing and detailed routing in one build folder, and sign-off
was run on the routed layouts with ``--only slack,electrical`` (and
``--only power`` on the tile). Synthesis maps the arithmetic by the clock, so
it built wider carry networks for the shorter cycle and the naive loss of
111 ps a stage did not appear.

========================================= =========== ===========
figure                                    tile        top
========================================= =========== ===========
synthesis, cells and estimate             14,807,     --
                                          -3 ps
setup WNS at placement (flow)             +36.2 ps    +205.2 ps
setup WNS after the tree and repair       +1.4 ps     +17.3 ps
setup WNS on global routes                +3.6 ps     +20.1 ps
global-route overflow                     0           2
SLVT share of cells on global routes      7.2%        0.3%
sign-off setup at SS, func                +12.3 ps    +27.1 ps
sign-off hold at FF, func                 +9.4 ps     +9.1 ps
sign-off power at TT                      6.261 mW    strip 6.091 mW
========================================= =========== ===========

No endpoint of either level failed. With sixteen tiles the block would draw
about 106.3 mW (16 x 6.261 + 6.091), against the goal of 110.0 mW. The tile's
sign-off setup of +12.3 ps is close to the 10 ps that the filled M7 tracks
take from the accumulate loop (design review, V4).

Worst setup slack at SS by path class, from sign-off's endpoint list
(``make slack-classes``), ps:

==================== ======= ==================================================
class                worst   worst path
==================== ======= ==================================================
tile E2              +12.3   ``e1_aligned[19]`` to ``e2_leading_zeros[5]``
tile column path     +14.9   lane ``result[23]`` to the pair adder's
                             ``stage_1_total[20]``
tile multiplier      +18.6   ``m1_word[15]`` to ``m2_word[30]``
tile E1              +24.9   ``m2_y_bank`` to ``e1_aligned[0]``
tile ports           +79.9   ``dn_in_tag[0]`` to ``dn_out[54]``
tile E3              +84.5   ``e2_leading_zeros[5]`` to ``bank_1[29]``
tile scan            +102.2  the generator to ``scan_out_w``
tile T0, feedthrough +598.6  ``ctl_q[0]`` to ``sel_line[0]``
top ports            +27.1   ``op_type[2]`` to ``st_busy``
top scan             +153.8  ``scan_in[2]`` to tile (2, 0)'s ``scan_in_e``
strip S0             +161.2  ``head_valid`` to ``head_data[59]``
strip drain buffer   +191.8  ``ptr_q[1]`` to ``dr_data[197]``
strip S1             +449.8  ``rst_n`` to ``s1_ctl[6]``
strip S2             +627.9  ``s1_data[253]`` to ``ab_out[637]``
==================== ======= ==================================================

The top's worst path at 1.111 ns, ``scan_in[2]`` into tile (2, 0)'s
``scan_in_e`` (+34.9 ps at a 500 ps budget), reads +153.8 ps with the
functional ``scan_in`` budget of 250 ps (design review, V1).

Threshold voltage by rule
-------------------------

Synthesis had mixed SLVT into the netlist wherever its own estimate found a
path short of the clock, and the repairs added more, so 7.2% of the tile's
cells were SLVT on global routes. With SLVT kept out of synthesis
(``SYNTH_DONT_USE`` in flow/kit.mk), SLVT enters only where a repair after
placement, after the tree or on global routes swaps it onto a path that misses
setup, and flow/vt_rule.tcl counts the share at every stage's report against
the specification's 35%. It also stops the top's flow if a cell that drives
tile column 0's west pins, an S2 register or its output inverter, is SLVT
(design review, V5). That check was seen to fail once, on the routed top with
one S2 register (``u_strip.ab_ctl_out[0]``) swapped to its SLVT twin, and the
share check on a count of 35 in 100.

On release 1.2's RTL at 1.000 ns, the tile built this way (commit 1c5a6b3)
gave, against the first run:

================================== ============ ============
figure                             first run    LVT mapping
================================== ============ ============
synthesized cells                  14,807       15,585
setup on global routes (flow)      +3.6 ps      +4.7 ps
SLVT share on global routes        7.2%         0.4%
cell area on global routes         2,411.4 um2  2,465.0 um2
sign-off setup at SS               +12.3 ps     +21.1 ps
sign-off hold at FF                +9.4 ps      +8.6 ps
power at TT (sign-off)             6.261 mW     6.344 mW
of which leakage at TT             0.0301 mW    0.0200 mW
SLVT cells' leakage at TT          0.0135 mW    0.0019 mW
================================== ============ ============

The LVT netlist is larger, so its switching power rose by 0.095 mW while its
leakage fell by a third. At SS, where leakage is about seven times the TT
figure, the saving is larger. Sign-off's setup improved by 8.8 ps because
synthesis no longer spent its SLVT cells on paths that the layout then saw
differently, and the repairs put SLVT where the routed paths miss.

The strip's branch of the clock tree
------------------------------------

The first top built on the LVT tile (``make measure`` on sign-off's
parasitics) failed the skew split: the strip's flip-flops lay 53.3 ps outside
the array's arrivals at SS, against 50 ps (36.2 ps in the first run). The
clock figures of the tree step showed the cause. The strip's branch is matched
to the array as the tree is built, but the setup repair that follows resizes
the strip's clock gates and moved the strip's mean arrival 12.7 ps later at SS
(5.8 ps in the first run), while the fast corner hardly moved. The match now
runs again between setup and hold repair (flow/top_post_cts.tcl). On the same
tile it added one delay buffer in front of the H-tree::

    clock: 1 delay buffers added; at the slow corner strip mean 449.1 ps, tile pins 284.4 ps, tile insertion 157.7 ps
    clock: 1 delay buffers added; at the fast corner strip mean 257.9 ps, tile pins 183.8 ps, tile insertion 87.0 ps

and the strip then lay 24.0 ps outside at SS and 9.5 ps at FF, with top
sign-off setup +69.9 ps and hold +8.8 ps at FF.

Hold margin of registers fed over M7
------------------------------------

The routed top's last hold repair had given each register on a net with M7
wires 0.2 ps of hold uncertainty for each um of M7, a rate fitted to one scan
link. It now times the routed top at FF with and without a wire on every
reserved M7 track and gives each strip register its own loss, and it takes
only the LVT HB cells, as every other hold repair does. On one top the
strip's hold cells fell from 2,552 (7.40% of its cell area, 1,402 of them
RVT) to 1,446 (4.83%, none RVT), and ``make m7-filled`` read hold at FF
+4.3 ps after clock movement (run record Top: M7 hold margin per register,
and design review V2).

Accumulate loop and multiplier
------------------------------

With the LVT mapping the tile's worst classes at sign-off were the
multiplier (+21.1 ps), the column path (+24.2 ps), E2 (+25.9 ps) and E1
(+28.9 ps), all above the 10 ps that the filled M7 tracks take (design
review, V4). Restructured logic was tried in each stage that the paths
named, each judged on the tile's global routes (flow figures, power by the
flow's estimate on the workload's activity) against the unchanged RTL on the
same flow (setup +3.6 ps, 6.407 mW, with synthesis still mixing SLVT):

======================================= ========= ======== ===========================
change                                  setup     power    result
                                        (flow)    (est.)
======================================= ========= ======== ===========================
M1 registers two 8x4 partial products,  +5.3 ps   6.526 mW M2 +2.2 to +63.3 ps, but
M2 adds them                                               0.12 mW more (wider M1
                                                           registers, buffers on the
                                                           forward registers); dropped
E3 builds both rounding outcomes'       +15.9 ps  --       237 more cells; cut back to
result words beside the shift                              the range checks alone
E3 range checks of both exponents       +12.9 ps  6.562 mW with the 8x4 split
ahead of the round
M2 forms the exponent plus one beside   +5.5 ps   6.412 mW kept for sign-off, below
the product, the top bit selects                           (with the E3 range checks)
E2 leading-zero anticipator, corrected  +3.0 ps   --       480 more cells; the 43-bit
in E2                                                      add stays the long pole
E2 anticipator, corrected in E3         +9.7 ps   --       855 more cells; dropped
carry-save multiplier, M2 adds two      +9.9 ps   --       M2 +19.5 ps, SLVT 5.3%;
words                                                      dropped
======================================= ========= ======== ===========================

Unrelated classes moved by up to 12 ps between these runs, so one run per
variant resolves differences of about 10 ps at best. The kept pair (M2
exponent select and E3 range checks) was then built with the LVT mapping and
routed, and sign-off compared with the unchanged RTL on the same flow:

========================== ================= =================
figure (sign-off)          unchanged RTL     M2 select, E3
                                             range checks
========================== ================= =================
setup at SS, tile          +21.1 ps          +20.8 ps
worst class                multiplier        E2
multiplier class           +21.1 ps          +25.7 ps
E2 class                   +25.9 ps          +20.8 ps
E3 class                   +74.0 ps          +46.7 ps
hold at FF                 +8.6 ps           +8.0 ps
power at TT                6.344 mW          6.371 mW
========================== ================= =================

The change gave no setup at sign-off and cost 0.027 mW a tile, so the RTL
is unchanged from release 1.2: no restructuring paid at this clock once
synthesis mapped in LVT, and the loop closes with more than the 10 ps that
V4 asks for. The unit benches keep the checks that were written for these
trials (every significand pair through the multiplier, products at the
edges of the significand and rounding carries into the exponent), since
they hold for the unchanged RTL too.

Before and after
----------------

Worst setup slack at SS and hold at FF by path class, from sign-off's
endpoint lists (``make slack-classes``), on the first run (b068e8c) and on
release 1.3's run (f89f1a0, the same RTL), in ps:

=================== ============ ============ ============ ============
class               setup, first setup,       hold FF,     hold FF,
                    run          release 1.3  first run    release 1.3
=================== ============ ============ ============ ============
tile E1             +24.9        +26.9        +10.8        +10.8
tile E2             +12.3        +23.7        +10.5        +9.4
tile E3             +84.5        +54.4        +9.5         +8.9
tile multiplier     +18.6        +32.1        +9.8         +9.2
tile column path    +14.9        +23.3        +9.4         +9.3
tile ports          +79.9        +86.3        +15.3        +9.0
tile scan           +102.2       +118.9       +23.1        +15.7
top ports           +27.1        +52.3        +9.1         +11.6
top scan            +153.8       +147.9       +17.3        +13.1
strip S0            +161.2       +209.0       +9.8         +10.7
strip drain buffer  +191.8       +167.5       +9.9         +9.9
strip S1            +449.8       +466.7       +9.3         +9.2
strip S2            +627.9       +589.9       +10.7        +10.0
tile to strip       +461.8       +327.4       +20.9        +19.6
into the tiles      +320.6       +333.3       +84.5        +79.4
=================== ============ ============ ============ ============

The tile's worst setup moved from E2 (+12.3 ps) to the column path
(+23.3 ps, E2 +23.7 ps), and the top's from ``op_type[2]`` into
``st_busy`` (+27.1 ps) to ``op_type[1]`` into the operation port's clock
gate (+52.3 ps). What each fix
gave:

=================================== ==================================================
fix                                 gain
=================================== ==================================================
constraints at 1.000 ns, scan_in    closes at 1.000 ns on release 1.2's RTL and flow
250 ps in functional mode           (tile +12.3 ps, top +27.1 ps); the old worst top
                                    path reads +153.8 ps
synthesis in LVT, SLVT by repair    tile setup +12.3 to +21.1 ps, SLVT 7.2% to 0.4%,
                                    leakage at TT 0.030 to 0.020 mW, power +0.08 mW
second match of the strip's clock   strip outside the array's arrivals 53.3 to 24.0 ps
                                    at SS
M7 hold margin per register, LVT    strip hold cells 7.40% to 4.83% of its area, no
hold cells in the routed repair     RVT cells
output inverters of drive 5         tile view's hold at SS 11.9 to 2.8 ps optimistic;
                                    tile setup +21.1 to +23.3 ps
restructured multiplier and loop    no setup at sign-off (+21.1 to +20.8 ps), 0.027 mW
(not kept)                          more a tile
=================================== ==================================================

Power
-----

Sign-off's power at TT on the workload run, release 1.3's run, against the
goals of 6.5 and 110.0 mW, in mW:

=========================== ========= ========== ================
figure                      tile      strip      release 1.2
=========================== ========= ========== ================
total                       6.337     6.252      5.640, 5.70
internal                    3.805     3.485
switching                   2.512     2.742
leakage                     0.020     0.025      tile 0.030 with
                                                 synthesis' SLVT
clock network               0.915     1.542
block (16 tiles, strip)     107.65               95.93
=========================== ========= ========== ================

A workload cycle takes 6.34 pJ a tile and 107.6 pJ for the block, against
the 6.50 and 110.0 pJ that release 1.2's goals of 5.85 and 99.0 mW stand
for at 1.111 ns. Leakage at TT is about a third of a percent of the total. At SS
it is about seven times larger, which the LVT mapping reduced by a third in
the tile.

What failed on the way
----------------------

- The first top on the LVT tile failed the skew split (53.3 ps outside the
  array's arrivals at SS, against 50 ps); the second clock match fixed it
  (above).
- The project's checks were run on the layouts of 93bf0b4 before its release
  run. ``make view-match`` failed: the tile's view read the strip's hold
  from tile (2, 0)'s ``dn_out[52]`` 11.9 ps optimistic at SS against flat
  timing, against a margin of 10 ps::

      FAIL hold at SS: the view reads from -14.6 ps (turn u_tile_0_3 to u_tile_0_3, +231.6 ps against +246.3 ps)
           to +11.9 ps (tile_to_strip u_tile_2_0 to strip, +21.0 ps against +9.1 ps), margins +10 and -40 ps

  Every tile output is driven by an inverter after its register, and such a
  driver's delay follows the load that each extraction gives the pin. With
  synthesis in LVT, those inverters were LVT of drive 3, weaker than release
  1.2's mix of LVT and SLVT. The release run of 93bf0b4 was stopped, and
  f89f1a0 gives every output inverter of both levels drive 5. On its
  development build the worst optimistic reading was +2.8 ps (hold at SS,
  tile (0, 2) to tile (1, 2)), with sign-off setup +23.3 ps and hold +8.9 ps
  in the tile, +52.3 ps and +9.2 ps at the top.
- The same run of 93bf0b4's layouts read ``make block-view-match`` 16.7 ps
  pessimistic on the setup of ``op_data[0]`` at SS (+1093.1 ps in the
  block's view against +1109.8 ps flat), against a margin of 15 ps on the
  pessimistic side, and 14.3 ps on ``op_data[1]``; every other port was
  within 7.6 ps. A pessimistic view costs the core slack only.
  On the development build of f89f1a0 (a new placement of the top, with
  drive-5 output inverters) the check passed, at most 8.4 ps pessimistic at
  SS (hold of ``op_data[70]``). The two ports' inputs run about 80 um from
  their pins at tile row 0 to the operation port, and their reading moves
  with each build's placement; the check was not changed.
