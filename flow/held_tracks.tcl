# held M7 tracks
# Every third M7 track from the die's west edge (k = 0, 3, 6 .. at 0.016 + 0.064 k um) is left out
# of the track grid, so no signal of this level is routed there: those tracks belong to the chip's
# L2 request buses. The supply stacks keep off them too.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set old_grid [$block findTrackGrid $m7]
set rows_y [$old_grid getGridPatternY 0]
odb::dbTrackGrid_destroy $old_grid
set grid [odb::dbTrackGrid_create $block $m7]
set width [[$block getDieArea] dx]
foreach k {1 2} {
  set origin [expr { 16 + 64 * $k }]
  $grid addGridPatternX $origin [expr { ($width - $origin) / 192 + 1 }] 192
}
$grid addGridPatternY {*}$rows_y
