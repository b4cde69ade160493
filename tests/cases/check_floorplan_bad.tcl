# Broken partition settings for the floorplan check, which must fail on
# them: signals allowed up to M7, and one depth macro turned R90 in the
# loaded copy of the database (the file on disk is not written).

set max_routing_layer M7

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $depth_macro_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
    }
}
