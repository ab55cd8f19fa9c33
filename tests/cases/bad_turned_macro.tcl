# ======================================================================
# bad_turned_macro.tcl   placed lane with one west macro unmirrored
# ======================================================================

# Makes the bad input of check_floorplan: a copy of the placed database
# in which the first west-column register file is turned back to R0, so
# that its pins face the west edge.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < $middle} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$location
        $inst setPlacementStatus LOCKED
        puts "bad_turned_macro: [$inst getName] turned to R0"
        break
    }
}
write_db $::env(BAD_OUTPUT)
