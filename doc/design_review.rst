Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each fault that was shown is listed
with its severity, the change made and the test or run that covers it. A
second reading of the plan added the cases S1 to S3. The status column says
whether the covering test or run exists and passes on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 22 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - R1
     - Two back-to-back 8x8x3 products drained by rows, maximum and sum. The
       first product holds the whole drain buffer until its sum leaves, so the
       second merge waits and its sum arrives 38 or more cycles after its last
       write, against 30.
     - high
     - A last operand leaves the input buffer only once the previous
       product's drain has been taken, so every wait falls before the last
       write (specification, Intake rule).
     - bench run ``test=short``: back-to-back products of 1 to 3 operands
       with every drain kind, asserting a column latency of at most 30 and
       printing ``column_latency_cycles``
     - passes (column latency 25)
   * - R2
     - A columns-only product, a mode packet and an 8x8x3 rows product: the
       second product's rows 6 and 7 and the first product's column results
       claim the south-row chain register in the same cycles, and a second
       columns-only product overwrites the pair value still in use.
     - high
     - The same intake rule keeps two drains from meeting in the array.
     - bench run ``test=short`` with alternating drain modes, every beat
       checked against the model
     - passes
   * - R3
     - st_error and the drain-credit state sit behind clock gates whose
       enable is low during reset, so the synchronous clear never loads.
     - medium
     - A clock gate in front of reset state is opened while its reset is
       asserted.
     - four-state reset simulation with no control output unknown after
       reset, and bench run ``test=reset``
     - passes on the RTL and the synthesized netlists
   * - R4
     - A reset of 1 to 3 cycles during a row drain lets beats from column 0,
       or beats that cross the reset wave, reach the strip after its reset
       ends. op_ready also opened while column 3 was still in reset.
     - medium
     - Minimum reset length of 16 cycles, drain valid bits cleared in every
       tile under reset, and op_ready held low until the wave has left
       column 3.
     - bench run ``test=reset``: reset at the minimum length in mid-operand
       and mid-drain from a random start, with an access in the first cycle
       that op_ready is high
     - passes
   * - R5
     - At LANES_PER_TILE = 2, rotating B by an element pair gives columns 0
       to 3 the elements b0, b2, b0, b2, and a throughput figure fixed at 64
       products a cycle reports a false pass.
     - medium
     - B rotates by LANES_PER_TILE/2 elements and the figure counts
       16 x LANES_PER_TILE products a cycle.
     - bench and throughput figure at the built value, and a synthesis of
       the other legal value that passes the bench
     - passes (30.43 against 29.44)
   * - R6
     - op_ready and dr_data appeared to miss their 610 ps and 555 ps output
       delays, with the port registers about 440 ps into the clock tree.
     - none
     - Port budgets count from the mean clock arrival at the top's
       registers, so the insertion delay cancels. The insertion delay is
       stated in the integration notes.
     - sign-off slack and clocks at the top, and the flat timing report
     - passes (top sign-off)
   * - R7
     - The tile's input hold budget allowed 40 ps of neighbour skew, but two
       tiles' edge registers can be 50 ps apart and 5% OCV adds about 20 ps
       at FF. Hold on u_tile_1_1 to u_tile_1_2 was about 30 ps short.
     - high
     - The tile's input hold budget covers the skew and derate and is padded
       inside the tile. The power revision splits it by edge (P1).
     - flat timing across the hierarchy, hold at SS and FF on every
       tile-to-tile and tile-to-strip path
     - passes (flat hold +15.2 ps at FF on neighbour paths)
   * - R8
     - An 85 um tile with 6 um channels gives a 91 um pitch, off the
       8.64 um and 1.728 um grid on which facing pins share a track.
     - medium
     - The pitch is snapped to the grid (for example an 80.46 um tile with a
       5.94 um channel, 86.4 um pitch).
     - floorplan rules check in CI, and the neighbour-net measurement on the
       routed top
     - passes (floorplan rules, neighbour nets)
   * - R9
     - The accumulate loop was given about 2.9 ns of logic. With the scan
       flip-flop's delays, uncertainty and derate, three stages leave about
       2.6 ns, of which the bank select takes about 70 ps.
     - medium
     - About 875 ps of logic per stage, with the split of E1 to E3 stated,
       LVT with SLVT only where needed.
     - placed timing of the tile at SS with scan flip-flops, clock gates,
       derate and uncertainty
     - passes (tile sign-off setup +23.8 ps at SS)
   * - S1
     - Every M7 wire of the top runs next to a reserved track that will carry
       an L2 request wire at minimum spacing. Extraction sees empty tracks,
       so the coupling onto the strip's vertical buses and any M7 clock wire
       is missing from sign-off.
     - medium
     - No clock wire of the top is routed on M7. The top and the tile are
       extracted and timed a second time with a wire on every reserved M7
       track, its coupling doubled for setup and dropped for hold, each path
       less the movement of its own clock pins (specification, Reserved M7
       tracks). The last hold repair of the top works to 10 ps, with more
       for registers fed over M7 (specification, Clocking).
     - the routed top's M7 check (no clock net has an M7 shape), and
       ``make m7-filled``: flat setup at SS and hold at SS and FF with
       filled tracks
     - passes in release 1.2's final run: setup +7.6 ps at SS, hold +13.8 ps
       at SS and +3.0 ps at FF, each after its clock movement; the first run
       of release 1.2 read -2.8 ps at FF (runs, m7_filled.rst and
       release_1_2_checks.rst)
   * - S2
     - An accumulator at 2^-126 plus the product 2^-80 x -2^-80 gives an
       exact sum just below 2^-126 that rounds up to 2^-126 with generator
       bits 0x8000. Flushing before rounding returns zero, flushing after
       returns 2^-126.
     - medium
     - The flush is decided on the rounded value (specification, Number
       formats), in the RTL and the model.
     - directed case in tests/cases and bench run ``test=special``
     - passes
   * - S3
     - The tile's supply pins are its whole M6 straps. A tile IR-drop run
       that feeds the straps along their length misses the drop along M6
       between the top's via stacks, which neither level then counts.
     - medium
     - The via-stack positions over the tile are fixed in the specification
       and the tile's IR-drop run is fed only at those points on M6.
     - tile sign-off ir with power sources at the via stacks
     - passes (tile IR drop 0.28% fed at the via-stack points)

Power revision
--------------

The power revision after release 1.1 changes the tile's registers and the
clock structure of both levels. It was reviewed by one reviewer who had no
part in it and who got the requirements, the specification and the changes:
the merge of the tile's west input registers into its forward registers,
the clock gates on the drain chain, the column path and the selection line,
the trees of small buffers and the tile's input hold budget. The reviewer ran
the benches on each change, a lockstep simulation of the old and new tile
with random control, tags, resets and seed packets at both legal values of
LANES_PER_TILE (0 differences at the ports), and a four-state test of the
first cycles after reset, and found the three cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 22 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - P1
     - The first budget of -41 ps on every tile input counted a driving
       tile. The west inputs of column 0 come from the strip, whose
       registers may lie 50 ps outside the array's 50 ps of arrivals, with
       27 ps of derate from the root: such an input could change up to
       50 ps before the tile's hold padding allows, and the top cannot add
       cells on those nets.
     - high
     - The west inputs take their own budget of -99 ps, the east and north
       inputs -41 ps (specification, Tile port budgets).
     - flat timing across the hierarchy, hold at SS and FF on every
       strip-to-tile and tile-to-tile path, and sign-off's port budget check
       of the tile
     - see the power run record (runs, power_recovery.rst)
   * - P2
     - After a reset of 16 cycles, ``dn_out`` of a gated tile is unknown
       where the old tile showed 0, until the first valid beat; its tag is
       0 in both.
     - low
     - No RTL change, because every reader qualifies the data with its tag.
       The specification says that ``dn_out`` and ``col_out`` are unknown
       after reset until their first valid beat.
     - four-state reset check (``make reset-x``, ``make reset-x-final``)
     - passes
   * - P3
     - The credit of 31 ps for the driving tile's clock to output is not
       true of every output (a SDFHx4 with an SLVT inverter gives 28.4 ps at
       FF) and nothing checks it.
     - low
     - The budget rests on the driving tile's own output hold check, which
       holds every output pin until 8 ps after that tile's mean arrival
       (specification, Tile port budgets).
     - sign-off hold of the tile, and flat timing
     - passes with the tile's sign-off

Speed grade at 1.0 GHz
----------------------

The plan for the 1.0 GHz grade was reviewed against the requirements and
release 1.2 as built, for faults in ordinary operation, at limits and mode
changes, and against the budgets. Five cases were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 22 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - V1
     - The top's worst functional path at 1.111 ns runs from ``scan_in[2]``
       (500 ps input delay) into tile (2, 0)'s ``scan_in_e``, +34.9 ps,
       most of it the tile's hold padding for the -99 ps west budget. At
       1.000 ns it reads -76 ps, and -26 ps at 450 ps. No faster cell or
       restructuring shortens a hold pad.
     - high
     - ``scan_in`` takes its own functional budget of 250 ps, because
       ``scan_en`` is held low in functional mode and shift mode times the
       chain at 10 ns. The limits state it with that reason.
     - sign-off slack and port budgets of the top at 1.000 ns, both modes
     - passes: release 1.3's top sign-off at 1.000 ns in both modes (setup +52.3 ps), the path reads +147.9 ps
   * - V2
     - The strip's scan links ordered by distance to relieve M7 hold: the
       112 um M7 net is the functional net from ``head_type[2]`` to the
       decoder with a scan input as one load, so a new order moves the loss
       to another register, and a distance order took about 1,300 hold
       cells on the drain buffer's shift paths before.
     - medium
     - The chains keep their clock-gate order. The M7 hold margin of each
       register is derived from its own input net's loss in the
       filled-track timing, on the routed top, instead of one rate fitted
       to one net.
     - ``make m7-filled`` at 1.000 ns, and the strip's hold cells under 8%
       of its cell area (``make measure-cells``)
     - passes: with the tracks filled, hold at FF +2.4 ps after clock movement; the strip's hold cells 3.21% of its cell area (release 1.4; release 1.3: +3.5 ps and 4.24%)
   * - V3
     - SLVT on every loop path: the loop holds 6,484 of the tile's 17,199
       cells (37.7%) and the multiplier 1,283 more, against the 35% ceiling.
       SLVT is only 15 to 19% faster at SS, and the loop must lose 10 to
       11% of its delay.
     - medium
     - Restructured logic inside each stage is the main source of time.
       SLVT only tops up the paths that still fail, counted against the
       ceiling: synthesis maps in LVT alone and only the repairs place
       SLVT (flow/vt_rule.tcl).
     - placed and signed-off timing of the tile at 1.000 ns, and the SLVT
       share (``make measure-cells``)
     - passes: tile setup +23.3 ps at sign-off with SLVT 0.4% of the tile's cells and 0.4% of the strip's (release 1.3); no restructuring paid (run record Speed grade at 1.0 GHz)
   * - V4
     - A loop closed at 770 ps with sign-off slack near zero reads about
       -9.6 ps with the reserved M7 tracks filled (the loop in tile (3, 1)
       lost 9.6 ps in release 1.2's run).
     - low
     - The tile closes with at least 10 ps of setup slack at SS.
     - ``make m7-filled``, setup at SS, and the tile's sign-off setup
     - passes: tile setup +17.7 ps at sign-off, and +8.3 ps at SS with the tracks filled after clock movement (release 1.4; release 1.3: +23.3 and +12.8 ps)
   * - V5
     - The strip's S2 registers and the inverters that drive column 0: the
       -99 ps west hold budget counts 28 ps of their clock to pin, with
       0.4 ps to spare. An SLVT cell there breaks the budget.
     - medium
     - They stay out of SLVT. The top's report at each stage stops the
       flow if one of them is SLVT (flow/vt_rule.tcl).
     - flat timing, hold at FF on the strip-to-tile paths
     - passes: no SLVT cell on those drivers at any stage (release 1.3); flat hold at FF on the neighbour paths +18.6 ps

Spare cells for metal-only changes
----------------------------------

The plan for spare cells in the base layers of both levels was reviewed
against the requirements and release 1.3 as built, for what breaks when
spares are added and later used by a change in metal alone. No flow was run
for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 22 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - W1
     - Spares placed after global placement and held from the resizer carry
       ``dont_touch`` when the tree is built. The tree builder stops on a
       held flip-flop, so each level's tree stops at the first spare clock
       gate and its two flip-flops.
     - high
     - Spare gates and tie cells are held from placement on. The spare clock
       gates and flip-flops stay free until their level's tree and scan
       links are built, and are held after that (flow/spare_hold.tcl).
     - the tile and top builds through the tree: the hook after the tree
       stops the flow unless every spare clock gate hangs on a buffer of
       the tree and every spare flip-flop on its own gate
     - passes: in release 1.4's run the hook after each level's tree found 16 spare clock gates on the tree with 32 flip-flops behind them, and held them
   * - W2
     - Spare SDFHx1 outside every chain fail the placed-design check that
       every scan flip-flop sits in exactly one chain with SE on
       ``scan_en`` (32 a tile). Stitched while their SE and their gate's
       test enable are tied low, every chain through one breaks in shift
       mode.
     - high
     - Spare flip-flops are stitched into their level's chains with SE on
       ``scan_en``, and their clock gate's test enable is on ``scan_en``;
       only the functional enable is tied low.
     - the floorplan and scan rules check in CI, ``make measure-spares``,
       the scan shift simulation through every chain, sign-off in shift mode
     - passes: the rules check finds every scan flip-flop of the placed tile (2,522) in one chain with SE on ``scan_en``; the measurement finds every spare flip-flop in exactly one chain at both levels; the scan shift passes on all six chains; sign-off passes in shift mode (release 1.4)
   * - W3
     - A spare flip-flop on a clock gate of its own, threaded into the
       nearest chain by a later change, makes two scan links across
       clock-gate branches. Such links in the strip missed hold or met it by
       a few ps before, and a change in metal alone can add no hold cell.
     - medium
     - Covered by W2: the links are built and their hold repaired before the
       base layers are fixed. Every mode's constraints hold the spare gates'
       enables high for the timer, which otherwise takes such a gate as
       closed with its test enable high and leaves the links untimed.
     - sign-off hold at FF in shift mode on the layouts with spares
     - passes: the spare flip-flops' scan links hold at FF in shift mode by +11.7 ps in the tile and +11.8 ps in the strip, the worst of 34 at each level (sign-off, release 1.4)
   * - W4
     - Placing clusters where M1 to M4 reach them was taken to keep a later
       change on M1 to M4. On a routed database the router also moves
       neighbouring wires and the clock trunks whatever their wire type,
       and a lower top layer stops at the old route guides, so M5 and above
       change and a [frozen] check on those layers fails.
     - medium
     - A change in metal is routed in a session from the released DEF with
       every unchanged net held as special wiring, and its wiring is spliced
       into the released layout (integration notes, Spare cells and changes
       in metal). Its sign-off lists the base layers and M5 and above under
       [frozen].
     - the later metal-only change's sign-off, with [frozen] on base layers
       and layers
     - passes: release 1.5's change in metal routed its 14 nets on M2 to M4
       with 17,294 nets held, and its sign-off found 0 cells added, removed,
       resized or moved and 0 changes in the base layers and on V4 to M9
       (runs, metal_change.rst; the change runs at 48b0770)
   * - W5
     - The plan's figures were wrong: a cluster takes 6.7 um of row and
       1.8 um2 (not 2.5), sixteen take 29 um2, 1.2% of the tile's cell area
       (not 1.6%), and in Manhattan wire the tile's worst cell is 15.9 um from
       a cluster and the strip's 24.2 um.
     - low
     - Figures derived again from the LEF for the cells as built: a cluster
       takes 7.722 um of row and 2.085 um2, sixteen 33.4 um2; the limits on
       the reach are 16.5 um in the tile and 25.0 um in the strip
       (specification, Spare cells).
     - ``make measure-spares`` on both routed levels
     - passes: worst reach 15.69 um in the tile and 24.03 um in the strip; the spares take 1.33% of the tile's cell area and 1.40% of the strip's (release 1.4)

Changes to the function after release 1.4
-----------------------------------------

The rows below record two cases that changed the function after release 1.4
and the tests that cover them. M1 comes from the interface manual's own list
of requests that meet and M2 from a failing run of the testbench, not from a
further review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 22 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - M1
     - An operand not marked first (000, 010) taken while no product is
       open, after reset or after a last operand, adds into banks that belong
       to no open product, and a 010 then drains them, while ``st_error``
       stays low, so the core is not told.
     - medium
     - Such a beat also sets ``st_error``, with the timing of the other
       causes (interface manual, Status). Release 1.5 built the term in metal
       alone from one strip spare cluster (runs, metal_change.rst); from
       release 1.6 it is in the RTL.
     - bench runs ``unopened_after_reset``, ``unopened_after_last``,
       ``unopened_while_merging``, ``unopened_while_held``,
       ``unopened_after_drain``, ``last_unopened`` and ``error_causes``; the
       four hand-written mutants of the term (``make st-error-mutants``)
     - passes
   * - M2
     - A mode packet taken while a last operand waits in S0 for a held drain
       takes the second place in the input buffer, so op_ready stays low with
       one beat held until dr_ready rises. With dr_ready high, a mode packet
       taken during the merge gap leaves S0 at the end of the gap and takes
       that edge from the next first operand (eight 8x8x192 products with a
       packet before each took 1,622 cycles instead of 1,615 on a scratch
       copy of the bench).
     - medium
     - A mode packet is consumed at the edge that accepts it and loads the
       mode register there. Each S0 entry carries the selection in force when
       its beat was accepted, which a last operand uses for its control word
       and its drain (specification, Stages).
     - every bench run, whose model of the input buffer gives mode packets
       no place (13 of 19 runs failed before the fix); the three hand-written
       mutants of the selection carried with each beat
       (``make st-error-mutants``)
     - passes
