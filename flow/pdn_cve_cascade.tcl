# Partition power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $results 1_floorplan.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
    set core [[ord::get_db_block] getCoreArea]
    if {$layer eq "M5"} {
        set span [microns [$core dx]]
    } else {
        set span [microns [$core dy]]
    }
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [strap_offset $span $strap $strap_edge_clear]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# depth macros, supply pins on M4
define_pdn_grid -name depth_macros -voltage_domains CORE -macro -cells $depth_macro_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid depth_macros -layer M5 -width [dict get $strap_m5_macro width] \
    -spacing [dict get $strap_m5_macro spacing] -pitch [dict get $strap_m5_macro pitch] \
    -offset [dict get $strap_m5_macro offset]
add_pdn_connect -grid depth_macros -layers {M4 M5}
add_pdn_connect -grid depth_macros -layers {M5 M6}

pdngen

# The rails also end in pins where they meet the die edge. Only the M6
# straps are the partition's supply pins, so each pin is made again from
# its M6 shapes alone.
set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
foreach net_name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net_name]
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer} {
                lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach rect $kept {
        odb::dbBox_create $bpin $pin_layer {*}$rect
    }
    $bpin setPlacementStatus FIRM
}

save_stage 2_pdn
