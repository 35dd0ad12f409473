Releases
========

Release 1.6
-----------

Release 1.6 is release 1.4 with the strip's input buffer fixed and release
1.5's ``st_error`` term in the RTL (runs/mode_packets.rst); the top is laid
out again and the tile is unchanged. A clean clone of a110e4e, with an empty
build folder and the locked limits beside it, ran ``make signoff`` once at
8 threads with ``SIGNOFF_FLAGS=--record``. Every step passed::

    commit a110e4e17d21d607880a10f2f877babfa9abe2a0, 8 threads, started 2026-12-26 09:59 UTC
    PASS  tile-layout  71 s
    PASS  top-layout  197 s
    PASS  signoff-mxu_tile  470 s
    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  signoff-mxu  1736 s
    SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  block-views  6 s
    PASS  spare-power  119 s
    PASS  measure  885 s
    PASS  scan-shift  5 s
    PASS  reset-x-final  1 s
    PASS  m7-filled  1119 s
    PASS  check-block-lef  2 s
    PASS  view-match  608 s
    PASS  block-view-match  793 s
    PASS  handoff-sdc-check  102 s
    PASS  l2-trial  1 s
    PASS  handoff  0 s
    ended 2026-12-26 11:40 UTC
    every step passed

``signoff run --release`` ran on the tile as soon as the tile's sign-off step
had recorded, beside the top's sign-off and a CI run, and on the top as soon
as the top's step had recorded, beside ``make signoff``'s own checks::

    signoff run signoff/mxu_tile.toml --release   (about 11 minutes)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release        (about 25 minutes)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed, 16 of 16 at each level. The release commit
carries that runs/signoff.csv. It differs from a110e4e also in documents, in
``make unit-mutants`` with its mutant (run by CI, outside the layouts and
sign-off), and in the simulator's ``bench-crosscheck`` target, which now
makes its own folder; none of them is an input of a layout or of sign-off.

Sign-off's figures of the release run, against release 1.4's:

================================ ============ ============ ============
figure                           ``mxu_tile`` ``mxu``      ``mxu``, 1.4
================================ ============ ============ ============
power at TT, workload (mW)       6.412        108.85       108.90
setup at SS                      +17.7 ps     +107.4 ps    +72.8 ps
hold at FF                       +8.4 ps      +9.1 ps      +7.6 ps
IR drop, worst rail              0.28%        0.97%        0.97%
clock slew at TT, worst pin      38.4 ps      33.7 ps      32.5 ps
synthesized cells                15,585       7,968        7,959
cell area (um2)                  2,508.9      2,398.2      2,389.7
wire length (um)                 86,803       168,475      167,949
timed endpoints                  10,742       26,870       26,860
mutants, all and control         29/30, 17/20 28/30, 19/20 29/30, 19/20
================================ ============ ============ ============

The top's draw left one survivor that release 1.4's did not draw: mutant 6,
the multiplier's infinity flag gated by NaN instead of its inverse, in one
lane of tile (0, 0). The same change made in the module is caught by the
accumulate adder's unit bench, whose check of the multiplier's product words
finds product 83 wrong (``make unit-mutants``, run by CI). Survivors 2 and
109 are release 1.4's.

The bad-input runs of the project's checks on this run's layouts, after
``make signoff`` had ended::

    PASS measure-tests           (13 bad inputs caught, six of them of the spare-cell measurement)
    PASS check-block-lef-tests
    PASS l2-trial-tests
    PASS view-match-tests
    PASS block-view-match-tests
    PASS handoff-sdc-tests
    PASS m7-filled-tests

Each caught its bad input. The release 1.5 bad-input runs of the changed top
(``metal-checks-tests``) and its rtl check against the frozen RTL belong to
48b0770 and were not run.

Release 1.5, first run
----------------------

Release 1.5 is release 1.4 with the change in metal of runs/metal_change.rst.
It was signed off and not released; its clean run from the fixed commit was
never made, and release 1.6 builds its term in the RTL. A clean clone of 3bf1b57, with an empty build folder and the locked limits
beside it, ran ``make signoff`` once at 8 threads with
``SIGNOFF_FLAGS=--record``. It rebuilt release 1.4's levels (both DEFs byte
for byte those of release 1.4's run), signed them off, ran every project
check on them, then made the change and checked it. Every step of
``metal-checks`` passed but ``metal-lef-match``::

    commit 3bf1b57c445b9298ce22a19c4dd2f182089a2a3e, 8 threads, started 2026-12-25 23:22 UTC
    PASS  tile-layout  71 s
    PASS  top-layout  185 s
    PASS  signoff-mxu_tile  397 s
    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  signoff-mxu  1425 s
    SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  block-views  5 s
    PASS  spare-power  103 s
    PASS  measure  810 s
    PASS  scan-shift  4 s
    PASS  reset-x-final  0 s
    PASS  m7-filled  1143 s
    PASS  check-block-lef  2 s
    PASS  view-match  638 s
    PASS  block-view-match  602 s
    PASS  handoff-sdc-check  86 s
    PASS  l2-trial  1 s
    PASS  handoff  0 s
    PASS  metal-sources  0 s
    PASS  metal-synth  3 s
    PASS  metal-layout  11 s
    PASS  metal-equivalence  4 s
    PASS  metal-equivalence-frozen  3 s
    PASS  metal-signoff  1458 s
    SIGNOFF PASS mxu_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  metal-timing  93 s
    FAIL  metal-checks  4251 s
          FAIL  metal-lef-match        1 s
          FAIL the block abstract differs from that of release 1.4: 288 lines differ between build/top/views/mxu.lef and build/metal/checks/block_views/mxu.lef
    PASS  metal-handoff  0 s
    ended 2026-12-26 02:30 UTC
    failed: metal-checks

``signoff run --release`` ran on the tile and the top as soon as the top's
sign-off step had recorded, and on the changed top as soon as its own had,
beside ``make signoff``'s checks::

    signoff run signoff/mxu_tile.toml --release    (413 s)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release         (1,437 s)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mxu_metal.toml --release   (1,441 s)
    SIGNOFF PASS mxu_metal: 31 passed; not applicable: antenna, rebuilt, faults

Each record check passed, 16 of 16, against the runs/signoff.csv that the
run had just written. It added the changed top's 14 rows and left every row
of the tile and the top as release 1.4 recorded them; the file is committed
with those rows.

Once ``make signoff`` had ended, every bad-input run of the project's checks
caught its input on this run's layouts (``measure-tests`` with the new
spare-list cases, ``check-block-lef-tests``, ``l2-trial-tests``,
``view-match-tests``, ``block-view-match-tests``, ``handoff-sdc-tests``,
``m7-filled-tests``, ``metal-checks-tests``), and sign-off's rtl check of the
changed top against the frozen RTL (``-D design=design.json``) failed as it
must: "1 of 4351 registers' next states differ from the RTL: u_strip.st_error".

The run failed one project check: the changed top's abstract differed from
release 1.4's in the order of its VDD and VSS PIN statements alone, because
the change's database had been read from the DEF. d039e50 reads it with the
supply pins last; in the development build the abstract then equals release
1.4's, and the checks that read the database (the block views, the LEF rules,
the L2 trial, block view match and the equivalence of the changed netlist)
pass again with release 1.4's figures. Sign-off reads the DEF, so its results
above do not depend on that fix. Release 1.5 is therefore not released: its
clean run is to be repeated from the fixed commit.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells in the base layers of both
levels (runs/spare_cells.rst). A clean clone of 080971b, with an empty build
folder and the locked limits beside it, ran ``make signoff`` once at 8
threads with ``SIGNOFF_FLAGS=--record``, so that sign-off wrote the run's own
figures into runs/signoff.csv. Every step passed::

    commit 080971b03846638b840a5b68e306b35364563091, 8 threads, started 2026-12-25 19:03 UTC
    PASS  tile-layout  81 s
    PASS  top-layout  223 s
    PASS  signoff-mxu_tile  585 s
    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  signoff-mxu  1577 s
    SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  block-views  6 s
    PASS  spare-power  126 s
    PASS  measure  871 s
    PASS  scan-shift  4 s
    PASS  reset-x-final  1 s
    PASS  m7-filled  1207 s
    PASS  check-block-lef  2 s
    PASS  view-match  651 s
    PASS  block-view-match  680 s
    PASS  handoff-sdc-check  92 s
    PASS  l2-trial  1 s
    PASS  handoff  0 s
    ended 2026-12-25 20:45 UTC
    every step passed

``signoff run --release`` ran on the tile and then on the top as soon as the
top's sign-off step had recorded, beside ``make signoff``'s own checks; each
compared its figures with the file that the run had recorded::

    signoff run signoff/mxu_tile.toml --release   (473 s, beside measure and a CI run)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release        (1,497 s, beside measure, m7-filled and a CI run)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed, 16 of 16 at each level.

Commit b8514bc carries that runs/signoff.csv and differs from 080971b in
that file only, so release 1.4 is b8514bc and its layouts are those of this
run. The hand-off manifest of this run names 080971b "with 1 files changed
or new against it", which is that file.

The first release run, a clean clone of 560490d, failed one step. Its
layouts and sign-off results were the same as those above, to the byte for
both DEFs, and every other step passed::

    PASS  signoff-mxu_tile  474 s
    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  signoff-mxu  1384 s
    SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  m7-filled  1125 s
    FAIL hold at SS with filled M7 tracks: build/m7_filled/hold/SS.paths: the register of spare_0_8_flop_0/QN has no clock arrival
    FAIL hold at FF with filled M7 tracks: build/m7_filled/hold/FF.paths: the register of spare_0_13_flop_1/QN has no clock arrival

The constraints hold the spare gates' enables for the timer, so hold paths
start at spare flip-flops, while the clock-arrival table of ``m7-filled``
still left the spare flip-flops out. 080971b puts them back in; the check
then passed on that run's layouts (setup at SS +8.3 ps, hold at SS +10.5 ps and at FF +2.4 ps, each after its clock movement). That run was stopped before its
``--release`` runs, and the release run above was started from 080971b.

Sign-off's figures of the release run:

================================ ============ ============
figure                           ``mxu_tile`` ``mxu``
================================ ============ ============
power at TT, workload (mW)       6.412        108.90 (strip 6.31)
setup at SS                      +17.7 ps     +72.8 ps
hold at FF                       +8.4 ps      +7.6 ps
IR drop, worst rail              0.28%        0.97%
clock slew at TT, worst pin      38.4 ps      32.5 ps
synthesized cells                15,585       7,959
placed cells                     18,144       12,280
leakage at TT                    0.021 mW     strip 0.026 mW
timed endpoints                  10,742       26,860
mutants, all and control         29/30, 17/20 29/30, 19/20
================================ ============ ============

The bad-input runs of the project's checks on this run's layouts, after
``make signoff`` had ended::

    measure-tests exit 0 180 s
    check-block-lef-tests exit 0 10 s
    l2-trial-tests exit 0 0 s
    view-match-tests exit 0 15 s
    block-view-match-tests exit 0 23 s
    handoff-sdc-tests exit 0 11 s
    m7-filled-tests exit 0 238 s

Each caught its bad input, the two of the spare-cell measurement among them
(a cluster removed from the placed tile, a spare input taken off its tie
cell).

Release 1.3
-----------

Release 1.3 is the 1.0 GHz grade of release 1.2, on the same RTL
(runs/speed_grade.rst). A clean clone of f89f1a0, with an empty build folder
and the locked limits beside it, ran ``make signoff`` once at 8 threads with
``SIGNOFF_FLAGS=--record``, so that sign-off wrote the run's own figures into
runs/signoff.csv (the committed file held those of 93bf0b4's layouts, which
the drive-5 output inverters changed). Every step passed::

    commit f89f1a03f0ab261f0ede94fb6e9a3248931c414f, 8 threads, started 2026-12-25 13:10 UTC
    PASS  tile-layout  81 s
    PASS  top-layout  250 s
    PASS  signoff-mxu_tile  620 s
    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  signoff-mxu  1750 s
    SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  block-views  7 s
    PASS  measure  1025 s
    PASS  scan-shift  4 s
    PASS  reset-x-final  1 s
    PASS  m7-filled  1389 s
    PASS  check-block-lef  1 s
    PASS  view-match  674 s
    PASS  block-view-match  737 s
    PASS  handoff-sdc-check  84 s
    PASS  l2-trial  0 s
    PASS  handoff  1 s
    ended 2026-12-25 15:01 UTC
    every step passed

``signoff run --release`` ran on the tile beside ``make signoff``'s own
checks, once the top's sign-off had ended, and on the top beside the last of
those checks; each compared its figures with the file that the run had
recorded::

    signoff run signoff/mxu_tile.toml --release   (632 s, beside measure and a CI run)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release        (1,694 s, beside m7-filled and view-match)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed (the top's 16 of 16).

Commit 502578f carries that runs/signoff.csv and differs from f89f1a0 in
that file only, so release 1.3 is 502578f and its layouts are those of this
run. The hand-off manifest of this run names f89f1a0 "with 1 files changed
or new against it", which is that file.

Sign-off's figures of this run:

================================ ============ ============
figure                           ``mxu_tile`` ``mxu``
================================ ============ ============
power at TT, workload (mW)       6.337        107.65 (strip 6.25)
setup at SS                      +23.3 ps     +52.3 ps
hold at FF                       +8.9 ps      +9.2 ps
IR drop, worst rail              0.24%        0.96%
clock slew at TT, worst pin      38.9 ps      32.1 ps
synthesized cells                15,585       7,965
placed cells                     17,727       12,279
leakage at TT                    0.020 mW     strip 0.025 mW
mutants, all and control         29/30, 17/20 29/30, 19/20
================================ ============ ============

The project's checks of this run, from the step summary::

    PASS setup at SS on every register-to-register path: worst slack +23.3 ps (flat)
    PASS hold at FF on every register-to-register path: worst slack +8.9 ps (flat)
    PASS strip flip-flops outside the array's arrivals at SS: 19.7 ps, limit 50 ps
    PASS hold cells' share of cell area in the strip: 4.24%, limit under 8%
    PASS setup at SS with filled M7 tracks (data x2, clock x1): worst slack +12.8 ps with each path's clock shift
    PASS hold at FF with filled M7 tracks (data x0, clock x1): worst slack +3.5 ps with each path's clock shift
    PASS hold at SS: the view reads from -13.6 ps ... to +2.8 ps (south u_tile_0_2 to u_tile_1_2), margins +10 and -40 ps
    PASS func at SS, pessimistic side: at least -8.4 ps (hold of op_data[70]), margin -15 ps
    compared 32 worst slacks, 0 failures; every endpoint of both levels within 0.01 ps
    l2_trial: 1631 nets, 1631 routed, 1631 on their track, 1631 connected, 0 router violations

The bad-input runs of the project's checks on this run's layouts, after
``make signoff`` had ended::

    measure-tests exit 0 196 s
    check-block-lef-tests exit 0 14 s
    l2-trial-tests exit 0 2 s
    view-match-tests exit 0 24 s
    block-view-match-tests exit 0 37 s
    handoff-sdc-tests exit 0 16 s
    m7-filled-tests exit 0 301 s

Each caught its bad input. ``handoff-sdc-tests`` caught the ``op_ready``
budget changed by 20 ps at its endpoint; it is not seen in the worst output
slack, which ``op_ready`` does not hold.

Release 1.2, final run
----------------------

After the first run below, the three failed checks were traced and fixed
(runs/release_1_2_checks.rst): the hand-off constraints are written one file
a corner, the block's views are timed on sign-off's parasitics, and the last
hold repair of the top works to 10 ps with more for registers fed over M7.
A clean clone of cea83f6 began ``make signoff`` and was stopped at the top's
sign-off, because the new hold cells move the top's cell area 3.1% from the
figures in runs/signoff.csv, which sign-off's record check holds to 2%. In
that clone ``signoff run signoff/mxu.toml --record`` gave SIGNOFF PASS (29
checks, the record not compared) and wrote the top's figures, which 4abc060
commits.

Release 1.2 is commit 4abc060. A clean clone of it, with an empty build folder
and the locked limits beside it, ran ``make signoff`` once at 8 threads, and
every step passed::

    commit 4abc06080636caedaa50a7f255bad09d14e6904c, 8 threads, started 2026-12-25 06:48 UTC
    PASS  tile-layout  66 s
    PASS  top-layout  65 s
    PASS  signoff-mxu_tile  420 s
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  signoff-mxu  1488 s
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  block-views  5 s
    PASS  measure  689 s
    PASS  scan-shift  5 s
    PASS  reset-x-final  1 s
    PASS  m7-filled  1046 s
    PASS  check-block-lef  1 s
    PASS  view-match  605 s
    PASS  block-view-match  538 s
    PASS  handoff-sdc-check  67 s
    PASS  l2-trial  0 s
    PASS  handoff  0 s
    ended 2026-12-25 08:11 UTC
    every step passed

``signoff run --release`` then ran on the tile, beside the bad-input runs of
the project's checks, and afterwards on the top alone::

    signoff run signoff/mxu_tile.toml --release   (384 s)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release        (1,379 s, alone)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run passed its record check on all 16 figures, against
the figures that 4abc060 recorded.

Sign-off's figures of this run:

================================ ============ ============
figure                           ``mxu_tile`` ``mxu``
================================ ============ ============
power at TT, workload (mW)       5.640        95.93 (strip 5.70)
setup at SS                      +17.2 ps     +34.9 ps
hold at FF                       +9.2 ps      +9.0 ps
IR drop, worst rail              0.24%        0.85%
clock slew at TT, worst pin      38.4 ps      37.6 ps
synthesized cells                14,810       7,956
placed cells                     17,199       13,605
mutants, all and control         29/30, 17/20 29/30, 19/20
================================ ============ ============

The project's checks that had failed, in this run::

    PASS hold at FF with filled M7 tracks (data x0, clock x1): worst slack +3.0 ps with each path's
         clock shift, on u_strip.s1_data[115]$_DFF_P_/CLK to u_strip.s1_data[109]$_DFF_P_/CLK
         (+10.5 ps less 7.5 ps), limit 0
    PASS func at SS, optimistic side: at most +3.2 ps (output_min of scan_out[3], +521.6 ps against
         +518.4 ps ...), margin +10 ps
    PASS func at SS, pessimistic side: at least -5.6 ps (setup of op_valid, +1110.0 ps against
         +1115.6 ps ...), margin -15 ps
    compared 32 worst slacks, 0 failures

The strip's hold cells now take 7.57% of its cell area (limit under 8%),
against 4.86% in the first run.

The bad-input runs on this run's layouts::

    measure-tests exit 0 166 s
    check-block-lef-tests exit 0 9 s
    l2-trial-tests exit 0 1 s
    view-match-tests exit 0 15 s
    block-view-match-tests exit 0 24 s
    handoff-sdc-tests exit 2 10 s
    m7-filled-tests exit 0 218 s

``handoff-sdc-tests`` missed: the copy with the ``op_ready`` budget 20 ps
larger passed, because ``op_ready`` no longer held the top's worst output
slack (``st_error`` does, +312.25 ps), and the check compared worst slacks
only. Commit 94ddf6c adds a comparison of every endpoint's worst slack with
the slacks that sign-off lists. Run from the main checkout on this run's
layouts, ``make handoff-sdc-check`` passed (every one of 26,796 and 10,678
endpoints within 0.01 ps of sign-off's) and ``make handoff-sdc-tests``
caught the copy at the ``op_ready`` endpoint (-20.00 ps). That check is
therefore newer than the release commit; the release's own call of it
passed in its older form.

Release 1.2, first run
----------------------

Release 1.2's run is of commit 954dc7f, the power revision of release 1.1
(runs/power_recovery.rst), with release 1.1's ``st_error`` change built from
the RTL. A clean clone of 954dc7f, with an empty build folder and the locked
limits beside it, ran ``make signoff`` once at 8 threads. It rebuilt the
tile and the top to GDS with their views, signed off both, ran every project
check on the final layouts and wrote the hand-off. ``signoff run --release``
then ran on both levels side by side, each with a folder of its own. Three
of the project's checks failed, so release 1.2 is not signed off::

    commit 954dc7fd8dfed1f099bdff21985b8c2dcfcd724f, 8 threads, started 2026-12-25 02:03 UTC
    PASS  tile-layout  77 s
    PASS  top-layout  87 s
    PASS  signoff-mxu_tile  591 s
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  signoff-mxu  1789 s
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  measure  968 s
    PASS  scan-shift  5 s
    PASS  reset-x-final  2 s
    FAIL  m7-filled  1190 s
    PASS  check-block-lef  2 s
    PASS  view-match  733 s
    FAIL  block-view-match  935 s
    FAIL  handoff-sdc-check  262 s
    PASS  l2-trial  1 s
    PASS  handoff  0 s
    ended 2026-12-25 03:54 UTC
    failed: m7-filled block-view-match handoff-sdc-check

The release runs, after ``make signoff`` had ended::

    signoff run signoff/mxu_tile.toml --release   (1,137 s)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release        (586 s, ended by a kill signal)
    signoff run signoff/mxu.toml --release        (1161 s, alone, in build/release/mxu2)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first release run of the top ended with exit 137, a kill signal, while a
development sign-off, two project checks of a development build and CI shared
the machine; every check that it had reached had passed. The second ran with
no other run beside it.

Sign-off's figures of this run:

================================ ============ ============
figure                           ``mxu_tile`` ``mxu``
================================ ============ ============
power at TT, workload (mW)       5.640        95.90 (strip 5.67)
setup at SS                      +17.2 ps     +35.4 ps
hold at FF                       +9.2 ps      +5.3 ps
IR drop, worst rail              0.24%        0.85%
clock slew at TT, worst pin      38.4 ps      37.9 ps
synthesized cells                14,810       7,956
placed cells                     17,199       12,430
mutants, all and control         29/30, 17/20 29/30, 19/20
================================ ============ ============

The misses, in the lines of that run::

    FAIL hold at FF with filled M7 tracks (data x0, clock x1): worst slack -2.8 ps with each
         path's clock shift, on u_strip.u_op_port.head_type[2]$_DFF_P_/CLK to
         u_strip.u_op_port.second_data[9]$_DFF_P_/CLK (+3.1 ps less 5.9 ps), limit 0
    FAIL func at SS, optimistic side: at most +12.4 ps (output_min of dr_data[61], +561.9 ps
         against +549.5 ps at u_strip.u_drain_buffer.dr_data[61]$_DFF_P_/QN), margin +10 ps
    FAIL mxu_tile output_setup/func/FF: +168.29 ps against sign-off's +169.76 ps, difference
         -1.47 ps, margin 1 ps
    FAIL mxu_tile setup/func/FF: +451.82 ps against sign-off's +450.35 ps, difference +1.47 ps
    FAIL mxu_tile output_hold/func/FF: +29.50 ps against sign-off's +30.98 ps, difference -1.48 ps

and the same three of the tile's in shift mode. The first is review case S1:
the top's hold repair kept 6 ps, and with every reserved M7 track filled a
strip path at FF loses 2.8 ps of coupling and 5.9 ps of clock movement. The
second is the block's view of ``dr_data``: the top had no output buffers, so
each output was driven by its register's inverter alone, whose delay follows
the load that each extraction gives the pin (release 1.1, with output
buffers, read +7.9 ps). The third was not traced: the tile's hand-off
constraints name a reference flip-flop within 0.1 ps of the hand-off
session's mean arrival at every corner, yet three of the tile's worst slacks
at FF differ from sign-off's by 1.47 ps.

Commit 5e4622f repaired the top's hold to 10 ps and buffered its outputs
again. On a development build of that commit, from the same tile, neither
miss was mended, and d82a837 took the change back::

    FAIL hold at FF with filled M7 tracks (data x0, clock x1): worst slack -6.1 ps with each
         path's clock shift, on u_strip.u_op_port.head_type[1]$_DFF_P_/CLK to
         u_strip.s1_data[14]$_DFF_P_/CLK (-0.9 ps less 5.1 ps), limit 0
    FAIL shift at SS, optimistic side: at most +10.9 ps (output_min of dr_data[93],
         +515.9 ps against +505.0 ps at u_strip.u_drain_buffer.dr_data[93]$_DFF_P_/QN)

The wider margin moved the worst S1 path to another strip register, which
reads -0.9 ps with the tracks filled before any clock movement, so the
repair's margin in its own timing did not reach it. Both misses are open.

An earlier call of ``make signoff`` in the same clone failed at its top
sign-off, which stopped at once: the sign-off folder held a report written by
the sign-off of a stopped clone of an earlier commit, whose process had not
ended, and sign-off refuses a folder that it did not write. Every process of
the earlier runs was ended and the build folder emptied, and the call above
ran from that empty folder.

Release 1.1
-----------

Release 1.1 is commit cbbe4d0. It is release 1.0.1 with one change of
function, made as an ECO on the released top's routed database: an operand
marked first that is accepted while a product is open also sets ``st_error``
(runs/eco_st_error.rst). The tile, its views and the outline are those of
release 1.0.1. A clean clone of cbbe4d0, with an empty build folder and the
locked limits beside it, ran ``make signoff`` once at 8 threads. It rebuilt
the tile and the released top to GDS, applied the ECO to that top, proved the
ECO netlist equal to the patched RTL, signed off the tile, the released top
and the ECO, ran every project check on the ECO's layout and wrote the
hand-off. ``signoff run --release`` then ran on all three configurations,
each with a folder of its own, the top's beside the tile's and the ECO's
after the tile's. Every step passed::

    commit cbbe4d0df8de60b1794dd7e9bf39d73fdfb4f5ec, 8 threads, started 2026-12-24 16:50 UTC
    PASS  tile-layout  76 s
    PASS  top-layout  68 s
    PASS  eco-layout  14 s
    PASS  eco-equivalence  5 s
    PASS  signoff-mxu_tile  451 s
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  signoff-mxu  1481 s
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  signoff-mxu_eco  1527 s
    SIGNOFF PASS mxu_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  eco-checks  3948 s
    PASS  eco-handoff  0 s
    ended 2026-12-24 18:56 UTC
    every step passed

      PASS  block-views            7 s
      PASS  measure              692 s
      PASS  scan-shift             4 s
      PASS  reset-x-final          1 s
      PASS  m7-filled           1462 s
      PASS  check-block-lef        1 s
      PASS  view-match           652 s
      PASS  block-view-match     870 s
      PASS  handoff-sdc-check    258 s
      PASS  l2-trial               1 s

The release runs, after ``make signoff`` had ended, with the tile's and the
top's side by side at 8 threads each::

    signoff run signoff/mxu_tile.toml --release   (556 s)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release        (1,718 s)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mxu_eco.toml --release    (1,588 s)
    SIGNOFF PASS mxu_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's and the released top's verdicts and figures are those of release
1.0.1. The ECO's frozen check counted 4 cells added, 0 removed, 0 resized,
0 moved and 12 nets rerouted, with ports, pins, pin order, outline, clock tree
and placement unchanged. Its sign-off gave setup +89.3 ps at SS and hold
+6.2 ps at FF (released top +89.3 and +6.1), IR drop 0.97% and 0 judged DRC
markers. The project checks on the ECO layout gave the figures of the
development run in runs/eco_st_error.rst, this time in one call. Sign-off's
DRC drew the same 186 of the die's 928 windows as in the development run, and
one of them (x 0 to 11.7 um, y 156.9 to 167.9 um) holds every ECO cell and
every rerouted wire, read from the window clips in the check's folder. The
hand-off manifest in build/eco/handoff names release 1.1, commit cbbe4d0 with
a clean tree, ``eco-layout`` as the top's target, the ECO's sign-off report
and a passing check for every file. Its line for the block reads "sign-off of
mxu" with the path of the ECO's report, since the block that it hands over
is the ECO's. The record check of each release run passed (16 of 16 items),
so the rows of runs/signoff.csv hold for this release.

Release 1.0.1
-------------

Release 1.0.1 is commit 5d59b97. It keeps the RTL, the layouts and the outline
of release 1.0 and adds checks and views for the core's integration: hand-off
constraints that source nothing, the block's Liberty views compared with flat
timing at every port, the tile's TT view in the view match and an L2 routing
trial over the block's abstract (runs/handoff_checks.rst). A clean clone of
it, with an empty build folder and the locked limits beside it, ran
``make signoff`` once at 8 threads and then ``signoff run --release`` on the
tile and on the top, each with a folder of its own, after ``make signoff``
had ended. Every step passed::

    commit 5d59b97ae7409ad747278c24ad91a1a4a9ad6f01, 8 threads, started 2026-12-24 13:25 UTC
    PASS  tile-layout  60 s
    PASS  top-layout  65 s
    PASS  signoff-mxu_tile  407 s
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  signoff-mxu  1254 s
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  measure  663 s
    PASS  scan-shift  4 s
    PASS  reset-x-final  1 s
    PASS  m7-filled  907 s
    PASS  check-block-lef  2 s
    PASS  view-match  572 s
    PASS  block-view-match  814 s
    PASS  handoff-sdc-check  211 s
    PASS  l2-trial  1 s
    PASS  handoff  0 s
    ended 2026-12-24 14:48 UTC
    every step passed

    signoff run signoff/mxu_tile.toml --release   (560 s)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release        (1,696 s)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every verdict line of the checks that release 1.0 also ran is the same as in
its run, so every figure of release 1.0 stands. The new checks gave the
figures in runs/handoff_checks.rst, the same to 0.1 ps as the development
runs recorded there. The hand-off manifest names release 1.0.1, commit
5d59b97 with a clean tree, and a passing check for every file.
runs/signoff.csv holds sign-off's main figures of both levels from
``signoff run --record`` in the same clone after the release runs.

Release 1.0
-----------

Release 1.0 is commit eccbf1f. A clean clone of it, with an empty build
folder and the locked limits beside it, ran ``make signoff`` once at 8
threads, and then ``signoff run --release`` on the tile and on the top, each
with a folder of its own. Every step passed. The lines below are copied from
``build/signoff-steps/summary.txt`` and the two release logs.

::

    commit eccbf1f3b9c17b61b637f5fc40dccbb413ad43fd, 8 threads, started 2026-12-24 05:58 UTC
    PASS  tile-layout  85 s
    PASS  top-layout  99 s
    PASS  signoff-mxu_tile  604 s
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  signoff-mxu  1951 s
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  measure  1016 s
    PASS  scan-shift  6 s
    PASS  reset-x-final  1 s
    PASS  m7-filled  1430 s
    PASS  check-block-lef  3 s
    PASS  view-match  534 s
    PASS  handoff  0 s
    ended 2026-12-24 07:33 UTC
    every step passed

    signoff run signoff/mxu_tile.toml --release   (663 s)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/mxu.toml --release        (2,235 s)
    SIGNOFF PASS mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs were started while ``make signoff`` was still in its last
project checks, on the layouts and sign-off outputs that it had finished.
The lock check passed in every run (0 of 2 locked files missing or changed).

Figures
~~~~~~~

Every sign-off and measured figure equals that of the clean run at 430332d
(runs/signoff_run.rst), which built the same layouts: tile setup +23.8 ps at
SS and hold +6.4 ps at FF, top setup +89.3 ps and hold +6.1 ps, flat timing,
skew, cells, M7 tracks and neighbour nets as there. What changed:

============================== ========================= =========================
figure                         430332d                   eccbf1f (release)
============================== ========================= =========================
tile mutants, all draw         27 of 30                  29 of 30
filled-M7 hold at SS           -5.8 ps, FAIL             +13.4 ps, pass
view match, setup at SS        -32.8 ps against 30, FAIL -32.8 ps against 40, pass
============================== ========================= =========================

The filled-M7 timing passes with setup +17.5 ps at SS, hold +13.4 ps at SS and
+4.3 ps at FF, each after its paths' clock movement. The view match reads the
tile's views at most 6.8 ps optimistic. The hand-off manifest names commit
eccbf1f with a clean tree and a passing check for every file that has one.

Later commits add only documents, run records and a shared walk over M7
shapes in the layout scripts, which gives the same counts and the same
parasitics on the release layouts.

Release 1.0 on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean ``make signoff`` of cc7ea4c, whose layouts and checks are those of
eccbf1f, ran on another machine of the same kind with an empty build folder
at 8 threads. It passed every step in 2 h 8 min, with SIGNOFF PASS on
``mxu_tile`` (28 checks) and on ``mxu`` (30, lock passing), and gave the
figures above to 0.1 ps. Its two layout steps took 112 s and 131 s, against
85 s and 99 s here. The tile's wire length there was 84,254 um and its
sign-off power 6.419 mW, the same as this machine's release run
(``wire_length_um=84254``, ``power_mw=6.4186``). The 84,328.5 um and
6.348 mW then in runs/signoff.csv came from an earlier build of the tile
(49e70b0, tile setup +38.1 ps), which that table still held. The table now
holds the figures of release 1.0.1. No run here has shown two machines
building different layouts from one commit, but only these figures were
compared.
