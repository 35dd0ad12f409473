Release 1.2: the three project checks that failed
==================================================

Release 1.2's first run (clean checkout of 954dc7f) gave SIGNOFF PASS at
both levels, but three of the project's own checks failed. Each was traced
on that run's layouts, fixed, and seen to pass before the next release run.

Hand-off constraints at FF
--------------------------

``make handoff-sdc-check`` read three of the tile's worst slacks at FF
1.47 ps away from sign-off's, in both modes::

    FAIL mxu_tile output_setup/func/FF: +168.29 ps against sign-off's +169.76 ps, difference -1.47 ps, margin 1 ps
    FAIL mxu_tile setup/func/FF: +451.82 ps against sign-off's +450.35 ps, difference +1.47 ps, margin 1 ps
    FAIL mxu_tile output_hold/func/FF: +29.50 ps against sign-off's +30.98 ps, difference -1.48 ps, margin 1 ps

The hand-off file of each mode named one reference flip-flop,
``e1_big_significand[18]``, chosen in a session that held SS, TT and FF.
Its midway arrival at FF, 88.06 ps, lay 0.01 ps from the mean, as close as
sign-off's own choice at FF, ``u_col_path.g_column[0].u_running_adder.stage_1_total[9]``
(88.05 ps). The port slacks, however, follow the reference's early arrival
for hold and its late one for setup, and those differ between the two
flip-flops by 1.5 ps (80.96 and 95.15 ps against 79.47 and 96.62 ps). Sign-off
chooses its reference afresh in each corner's session.

A single flip-flop was then sought whose early and late arrivals stand
nearest sign-off's choice at every corner. The best one in the tile stood
1.02 ps off at SS and FF together, so no single file can meet the check's
1 ps. The hand-off now carries one constraint file for each level, mode and
corner (``mxu_tile_func_ff.sdc`` and so on), each written in a session of
that corner alone, laid out as sign-off's, with the reference that the
sign-off helper chooses there.

========================================== ============ ============
figure (release 1.2's layouts)             one file a   one file a
                                           mode         corner
========================================== ============ ============
largest difference from sign-off, block    0.28 ps      0.00 ps
largest difference from sign-off, tile     1.48 ps      0.05 ps
checks outside the 1 ps margin             6 of 32      0 of 32
========================================== ============ ============

The copy with the ``op_ready`` budget 20 ps larger still fails
(``make handoff-sdc-tests``: -19.35 ps at SS).

The block's Liberty views
-------------------------

``make block-view-match`` read ``dr_data[61]``'s earliest clock to output
12.4 ps optimistic at SS (view +561.9 ps against flat +549.5 ps), over the
10 ps margin. The views were written from the layout tool's own extraction,
while the flat timing reads sign-off's, and the check's own notes had
already put most of the difference on the two extractions. The views are now
written from sign-off's parasitics, which the hand-off carries beside them,
after the top's sign-off run. The parasitics are read before the
constraints, so that the port budgets take their reference as in sign-off's
sessions, and again behind them.

Views so written from release 1.2's layout, against the same flat tables:

====== ================================= ================================
corner before (layout tool's extraction)  after (sign-off's)
====== ================================= ================================
SS     +12.4 to -13.7 ps, FAIL           +3.2 to -5.6 ps
TT     +8.1 to -9.0 ps                   +2.0 to -3.1 ps
FF     +6.2 to -6.4 ps                   +1.3 to -2.4 ps
====== ================================= ================================

Timing with the reserved M7 tracks filled (review case S1)
----------------------------------------------------------

``make m7-filled`` failed hold at FF::

    FAIL hold at FF with filled M7 tracks (data x0, clock x1): worst slack -2.8 ps with each path's clock shift,
      on u_strip.u_op_port.head_type[2]$_DFF_P_/CLK to u_strip.u_op_port.second_data[9]$_DFF_P_/CLK (+3.1 ps less 5.9 ps)

The path is a scan link. ``second_data[9]``'s scan input hangs on net
``_04295_``, which ``head_type[2]`` drives to the decoder and which runs
112 um on M7. Every M7 track that the design may use lies beside a held one.
With a wire on each held track and its coupling taken at factor 0, as a
neighbour that switches with the victim gives it, the net falls from 16.4 fF
to 8.6 fF at FF, its scan input is reached 7.4 ps earlier and its hold slack
falls from +14.2 ps to +3.1 ps. The clock pins of both registers may move by
5.9 ps more. The repair had aimed 6 ps past zero with no knowledge of this.

A first fix, a 10 ps hold margin for every repair at the top (5e4622f),
failed on a development build: another scan link, ``head_type[1]`` to
``s1_data[14]``, stood at +9.3 ps without fillers and -0.9 ps with them.

The repair on the routed top now aims 10 ps past zero, for the clock
movement, and every register whose data or scan input lies on a net with
M7 wires gets more hold uncertainty for that repair alone: 0.2 ps for each
um of M7 on its longest such net, up to 16 ps (flow/m7_hold_margin.tcl). The
loss seen on ``_04295_`` was 0.1 ps/um from a drive 4 flip-flop, and weaker
drivers lose more per fF. The extra uncertainty is taken off after the
repair, so that no later report or sign-off sees it. 2,057 registers were so
marked.

Development build of the top (cea83f6's code), with release 1.2's tile:

==================================== =============== ===============
figure                               release 1.2     M7 hold margin
                                     run (954dc7f)   (development)
==================================== =============== ===============
routed repair: ends under the aim    --              2,095
routed repair: hold buffers added    --              1,336
cells, final layout (flow)           11,894          13,069
hold cells (flow)                    1,438           2,613
hold cell area (flow)                4.91%           7.64%
setup at SS (sign-off)               +35.4 ps        +34.9 ps
hold at FF (sign-off)                +5.3 ps         +9.0 ps
strip power, TT workload (sign-off)  5.67 mW         5.70 mW
M7 filled: setup at SS               +7.6 ps         +7.6 ps
M7 filled: hold at SS                +5.7 ps         +13.8 ps
M7 filled: hold at FF                -2.8 ps, FAIL   +3.0 ps
==================================== =============== ===============

The worst hold path at FF with the tracks filled is now ``s1_data[115]`` to
``s1_data[109]`` (+10.5 ps less 7.5 ps of clock movement). The sign-off
figures of the development build come from ``signoff run --only
slack,electrical,power``, which is no sign-off.

What this leaves
----------------

- The hold cells of the top take 7.64% of its cell area in the flow's count,
  against the limit of 8%. The margin per um is not tuned: a smaller one
  would cost fewer cells, and it was not tried.
- The extra uncertainty follows M7 length alone, not the driver's strength
  or where the load sits on the net.
- The routed repair takes its hold cells in RVT, which the flow's other
  steps bar: the strip holds 1,337 RVT hold cells, against 161 in the first
  run. Sign-off and the SLVT limit allow them.
- The bad-input runs of the checks ran on the final run's layouts
  (runs/release.rst). ``handoff-sdc-tests`` missed there, since ``op_ready``
  no longer held the worst output slack; the check now also compares every
  endpoint's slack with sign-off's (94ddf6c) and catches that copy.

Release 1.2's final run (4abc060) gave the same layout as the development
build, and every figure above equals that run's.
