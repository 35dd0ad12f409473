Runs
====

Each row is one run of the flow that decided something. Figures are at SS for
setup and FF for hold, in ps, from sign-off where the stage is GDS. Placement
figures use estimated wires and an ideal clock, so hold before clock-tree
synthesis and hold repair is shown only for reference. DRC counts exclude the
markers that stock blocks also show.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, first count
     - 3d81b6e
     - tile, strip
     - synthesis
     - estimate 0
     - 0
     - not run
     - not run
     - not run
     - 1,998 (tile)
     - first_synthesis.rst
   * - tile placement, north input
     - 3d81b6e
     - tile
     - detailed placement
     - +55.1
     - 0
     - -79.9
     - not run
     - not run
     - not read
     - tile_placement.rst
   * - tile placement, north input registered
     - 3d1be0d
     - tile
     - detailed placement
     - +47.9
     - 0
     - -80.4
     - not run
     - not run
     - 2,013 (synthesis)
     - tile_placement.rst
   * - top placement
     - 3d1be0d
     - top
     - detailed placement
     - +230.8
     - 0
     - -2.7
     - not run
     - not run
     - not read
     - top_placement.rst
   * - tile routing and sign-off
     - 7bb7e29
     - tile
     - GDS, SIGNOFF PASS
     - +38.1
     - 0
     - +9.2
     - 0
     - 0
     - 2,456.6
     - tile_route.rst
   * - top routing, first
     - 7bb7e29
     - top
     - GDS, SIGNOFF PASS
     - +131.5
     - 0
     - +0.35
     - 0
     - 0
     - 2,379.4
     - top_route.rst
   * - top, strip boundary placed
     - 75cb21b
     - top
     - GDS, SIGNOFF PASS
     - +98.4
     - 0
     - +1.8
     - 0
     - 0
     - 2,403.2
     - top_boundary.rst, measurements.rst
   * - top, two builds of one commit
     - e6ad05d
     - top
     - GDS (twice)
     - +82.3 (flow)
     - 0
     - +4.4 (flow)
     - 0
     - 0
     - 2,356.3
     - top_repeat.rst
   * - make signoff, clean checkout
     - 430332d
     - tile, top
     - GDS, SIGNOFF PASS at both levels; m7-filled and view-match failed
     - +23.8 tile, +89.3 top
     - 0
     - +6.4 tile, +6.1 top
     - 0
     - 0
     - 2,456.5 (tile), 2,419.1 (top)
     - signoff_run.rst, m7_filled.rst, handoff_views.rst
   * - release 1.0, make signoff and --release
     - eccbf1f
     - tile, top
     - GDS, SIGNOFF PASS at both levels, every project check passes, release bars pass
     - +23.8 tile, +89.3 top
     - 0
     - +6.4 tile, +6.1 top
     - 0
     - 0
     - 2,456.5 (tile), 2,419.1 (top)
     - release.rst
   * - release 1.0.1, make signoff and --release
     - 5d59b97
     - tile, top
     - GDS, SIGNOFF PASS at both levels, every project check passes with the hand-off checks, release bars pass
     - +23.8 tile, +89.3 top
     - 0
     - +6.4 tile, +6.1 top
     - 0
     - 0
     - 2,456.5 (tile), 2,419.1 (top)
     - release.rst, handoff_checks.rst
   * - release 1.1 ECO on the released top
     - 5677e22
     - top (ECO)
     - GDS, SIGNOFF PASS with the frozen table
     - +89.3
     - 0
     - +6.2
     - 0
     - 0
     - 2,419.6
     - eco_st_error.rst
   * - release 1.1, clean checkout, ``make signoff`` and ``--release``
     - cbbe4d0
     - tile, top, top (ECO)
     - GDS, SIGNOFF PASS at all three, release bars pass
     - +23.8 tile, +89.3 top and ECO
     - 0
     - +6.4 tile, +6.1 top, +6.2 ECO
     - 0
     - 0
     - 2,456.5 (tile), 2,419.1 (top), 2,419.6 (ECO)
     - release.rst
   * - power revision, development builds of the tile
     - 47b6686 to da1bf2b
     - tile
     - GDS, sign-off at each step (SIGNOFF PASS from 47b6686)
     - +21.0 to +33.2
     - 0
     - -23.4 to +9.2
     - 0
     - 0
     - 2,345.2 to 2,412.2
     - power_recovery.rst
   * - release 1.2 run, clean checkout, ``make signoff`` and ``--release``
     - 954dc7f
     - tile, top
     - GDS, SIGNOFF PASS at both levels, 95.90 mW; m7-filled, block-view-match and handoff-sdc-check fail
     - +17.2 tile, +35.4 top
     - 0
     - +9.2 tile, +5.3 top
     - 0
     - 0
     - 2,412.2 (tile), 2,358.0 (top)
     - release.rst, power_recovery.rst
   * - top with 10 ps hold margin and output buffers, development build (taken back)
     - 5e4622f
     - top
     - GDS; m7-filled (hold at FF -6.1 ps) and block-view-match (+10.9 ps at SS) still fail
     - +40.5 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0
     - 2,336.3 (flow)
     - release.rst
   * - hand-off constraints one file a corner, block views on sign-off's parasitics, on release 1.2's first layouts
     - 08460b5
     - top, tile
     - views and hand-off checks only
     - --
     - --
     - --
     - --
     - --
     - --
     - release_1_2_checks.rst
   * - top with the M7 hold margin, development build
     - e075831
     - top
     - GDS; m7-filled passes (hold at FF +3.0 ps after clock movement)
     - +34.9
     - 0
     - +9.0
     - 0
     - 0
     - 2,427.0
     - release_1_2_checks.rst
   * - clean clone, ``make signoff`` stopped at the top's record, then ``--record``
     - cea83f6
     - tile, top
     - GDS, SIGNOFF PASS at both levels (top's record written, not compared)
     - +17.2 tile, +34.9 top
     - 0
     - +9.2 tile, +9.0 top
     - 0
     - 0
     - 2,412.2 (tile), 2,427.0 (top)
     - release.rst
   * - release 1.2 final run, clean checkout, ``make signoff`` and ``--release``
     - 4abc060
     - tile, top
     - GDS, SIGNOFF PASS at both levels, every project check passes, 95.93 mW
     - +17.2 tile, +34.9 top
     - 0
     - +9.2 tile, +9.0 top
     - 0
     - 0
     - 2,412.2 (tile), 2,427.0 (top)
     - release.rst, release_1_2_checks.rst
   * - top, M7 hold margin per register and LVT hold cells in the routed repair (flow figures)
     - ed4ca2a
     - top
     - GDS; m7-filled passes (hold at FF +4.3 ps after clock movement)
     - +21.0
     - 0
     - +10.1
     - not rerun
     - 0
     - 2,319.6
     - top_m7_hold.rst
   * - speed grade, first run: release 1.2's RTL and flow at 1.000 ns (sign-off --only slack)
     - b068e8c
     - tile
     - GDS
     - +12.3
     - 0
     - +9.4
     - 0
     - not run
     - 2,411.4 (global routes)
     - speed_grade.rst
   * - speed grade, first run, top on that tile (sign-off --only slack)
     - b068e8c
     - top
     - GDS
     - +27.1
     - 0
     - +9.1
     - 2
     - not run
     - 2,384.6 (flow)
     - speed_grade.rst
   * - tile mapped in LVT, SLVT by repair alone (sign-off --only slack, power)
     - 1c5a6b3
     - tile
     - GDS
     - +21.1
     - 0
     - +8.6
     - 0
     - not run
     - 2,465.0 (global routes)
     - speed_grade.rst
   * - top on the LVT tile: strip 53.3 ps outside the array's arrivals at SS (make measure)
     - 1c5a6b3
     - top
     - GDS
     - +44.0
     - 0
     - +7.1
     - 31
     - not run
     - 2,408.9 (flow)
     - speed_grade.rst
   * - top with the strip's second clock match (strip 24.0 ps outside at SS)
     - 6bae0b0
     - top
     - GDS
     - +69.9
     - 0
     - +8.8
     - 26
     - not run
     - 2,398.5 (flow)
     - speed_grade.rst
   * - tile with the M2 exponent select and E3 range checks (not kept)
     - 0225ef1
     - tile
     - GDS
     - +20.8
     - 0
     - +8.0
     - 0
     - not run
     - 2,473.6 (global routes)
     - speed_grade.rst
   * - release 1.3 candidate, recorded (sign-off --record, full)
     - 93bf0b4
     - tile, top
     - GDS
     - +21.1 (tile), +69.4 (top)
     - 0
     - +8.6, +8.9
     - 0, 26
     - 0
     - 2,465.1 (tile), 2,372.3 (top)
     - speed_grade.rst
   * - release 1.3: make signoff from a clean clone, sign-off recording, then --release at both levels
     - f89f1a0
     - tile, top
     - GDS, hand-off
     - +23.3 (tile), +52.3 (top)
     - 0
     - +8.9, +9.2
     - 0, 17
     - 0
     - 2,465.6 (tile), 2,353.8 (top)
     - release.rst
   * - spare cells, first build: spare flip-flops inside the chains (tile sign-off, full)
     - working tree of abf5323 before its chain order and constraints
     - tile
     - GDS, sign-off FAIL (equiv, constrained)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - spare_cells.rst
   * - spare cells, development build: spares closing the chains, enables held for the timer
     - abf5323, 9ecafeb
     - tile, top
     - GDS
     - +17.7 (tile), +72.8 (top)
     - 0
     - +8.4, +7.6
     - 0, 9
     - 0
     - 2,508.9 (tile), 2,389.7 (top)
     - spare_cells.rst
   * - release 1.4 first run: make signoff from a clean clone, m7-filled failed (spare flip-flops left out of its clock table)
     - 560490d
     - tile, top
     - GDS, hand-off
     - +17.7 (tile), +72.8 (top)
     - 0
     - +8.4, +7.6
     - 0, 6
     - 0
     - 2,508.9 (tile), 2,389.7 (top)
     - release.rst
   * - release 1.4: make signoff from a clean clone, sign-off recording, then --release at both levels
     - 080971b
     - tile, top
     - GDS, hand-off
     - +17.7 (tile), +72.8 (top)
     - 0
     - +8.4, +7.6
     - 0, 6
     - 0
     - 2,508.9 (tile), 2,389.7 (top)
     - release.rst
   * - release 1.5 change in metal, development build: 14 nets on M2 to M4 with every other net held, sign-off of the changed top
     - f52b9d3
     - top (changed)
     - GDS
     - +70.7
     - 0
     - +7.6
     - not run (no global route)
     - 0
     - 2,389.7
     - metal_change.rst
   * - release 1.5 first run: make signoff from a clean clone, sign-off recording, metal-lef-match failed (supply pin order of the abstract)
     - 3bf1b57
     - tile, top, changed top
     - GDS, hand-off
     - +17.7 (tile), +72.8 (top), +70.7 (changed top)
     - 0
     - +8.4, +7.6, +7.6
     - 0, 6, 6
     - 0
     - 2,508.9 (tile), 2,389.7 (top), 2,389.7 (changed top)
     - release.rst, metal_change.rst
   * - release 1.6: make signoff from a clean clone, sign-off recording, then --release at both levels; mode packets consumed when taken, the st_error term in the RTL, top laid out again
     - a110e4e
     - tile, top
     - GDS, hand-off
     - +17.7 (tile), +107.4 (top)
     - 0
     - +8.4, +9.1
     - 0, 12
     - 0
     - 2,508.9 (tile), 2,398.2 (top)
     - release.rst, mode_packets.rst
