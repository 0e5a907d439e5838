# ----------------------------------------------------------------------------
# reserve_tracks.tcl
# Routing obstructions on the host bus tracks of M7
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set layer [$tech findLayer $::env(RESERVED_LAYER)]
set half_width [expr {[$layer getWidth] / 2}]
set first [expr {round($::env(RESERVED_FIRST_UM) * $dbu)}]
set pitch [expr {round($::env(RESERVED_PITCH_UM) * $dbu)}]

# Each reserved track is blocked over the whole height of the die, so that
# no signal wire, pin or power via of the block lands on it.
set count 0
for {set x [expr {[$die xMin] + $first}]} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr count
}
puts "reserved $count tracks on $::env(RESERVED_LAYER)"
