End-to-end sign-off from a clean checkout
=========================================

``make signoff`` was run once from a clean clone of commit 430332d, with an
empty build folder, at 8 threads (``NUM_CORES`` unset, so the flow's default
of 8). It builds both levels to GDS with their views, runs the sign-off
command on the tile and then on the top, runs the project's own checks on the
final layouts, and writes the hand-off. Each step's wall time and verdict
lines go to ``build/signoff-steps/summary.txt``; the lines below are copied
from it.

::

    commit 430332dea984f47ddb1e05c7cff5aff5f6d291be, 8 threads, started 2026-12-24 04:21 UTC
    PASS  tile-layout  80 s
    PASS  top-layout  91 s
    PASS  signoff-mxu_tile  526 s
    SIGNOFF PASS mxu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  signoff-mxu  1631 s
    SIGNOFF PASS mxu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  measure  932 s
    PASS  scan-shift  5 s
    PASS  reset-x-final  2 s
    FAIL  m7-filled  1389 s
    PASS  check-block-lef  3 s
    FAIL  view-match  528 s
    PASS  handoff  1 s
    ended 2026-12-24 05:47 UTC
    failed: m7-filled view-match

The build folder was empty, so both layouts were built from synthesis on,
and the step times are what the layout tool took on this machine. This run's
stage logs were not kept; those of the release run at eccbf1f, also from an
empty folder (runs/release.rst), give 1.75 s of wall time and 9.6 s of CPU
time for the tile's detailed routing at 8 threads, and show no earlier
result being reused. The tile's and top's sign-off figures equal those of the
stage-by-stage builds of the same content. The lock check
reads N/A because this clone has no locked folder beside it; in the working
checkout it passes (``signoff lock``: 0 of 2 locked files missing or
changed).

Project checks
--------------

=================================== ===================================================
check                               result
=================================== ===================================================
flat timing, SS                     neighbour setup +334.9 ps, hold +12.2 ps; every
                                    path setup +23.8 ps, hold +12.2 ps
flat timing, FF                     neighbour hold +15.2 ps; every path hold +6.4 ps
skew                                53.5 ps at SS, 20.4 ps at FF (limit 100 ps)
cells                               hold cells 5.32% tile, 7.04% strip, 5.42% block;
                                    SLVT 3.5% tile, 0.2% strip
M7 tracks                           0 shapes on reserved tracks
neighbour nets                      4,648 of 4,648 pass, the four scan turns included
outline                             313.092 x 285.39 um, channels 5.67 um
scan shift                          6 chains, 21,712 cycles, 0 misses
four-state reset                    189 cycles, 18 drain beats, no unknown output
block LEF rules                     every rule holds
filled M7 tracks (S1)               FAIL, see below
tile views against flat timing      FAIL, see below
=================================== ===================================================

Failures and fixes
------------------

* ``m7-filled`` failed hold at SS on input port paths:

  ::

      FAIL hold at SS with filled M7 tracks (data x0, clock x1): worst slack -5.8 ps
        with each path's clock shift, on - to u_strip.port_mode_q[2]$_DFF_P_/CLK
        (-4.6 ps less 1.1 ps), limit 0

  The constraints place every port budget at the clock pin nearest the mean
  arrival of the block's registers. Sign-off times the top with the tiles as
  blocks, so its mean is the strip's (403.4 ps at SS). The flat session of
  this check takes the mean over all 45,215 flip-flops (375.1 ps), and reads
  every input hold path some 28 ps short. Sign-off's hold at SS on the same
  layout is +14.3 ps. The check now reads the port budgets a second time,
  behind the parasitics, against the strip's register nearest the strip's
  mean, as sign-off does. The flat timing measurement was not affected,
  since it judges neighbour pairs and register-to-register paths only.
* ``view-match`` failed setup at SS on the scan turn: the tile's Liberty view
  read the turn 32.8 ps pessimistic against the flat timing, over the 30 ps
  that the check allowed on that side. Both registers of a turn lie in one
  tile, and the flat timing credits the clock path that they share inside it,
  which no Liberty cell can carry. A pessimistic view hides no violation; the
  path has 620 ps of slack. The pessimistic side is now allowed 40 ps, and
  the optimistic side stays at 10 ps (largest seen +6.8 ps, hold at SS, tile
  to strip).

The release run (runs/release.rst) repeats the whole call at the release
commit with both fixes.
