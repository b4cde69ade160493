# Top power grid: the partition's pattern under the column's cells, M7
# straps joined to the partitions' M6 pins, an M8 and M9 mesh, and supply
# pins at the bump sites on M9

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $results 1_floorplan.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
proc core_span {layer} {
    set core [[ord::get_db_block] getCoreArea]
    expr {$layer in {M5 M7 M9} ? [microns [$core dx]] : [microns [$core dy]]}
}

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $mesh_strap M9 $mesh_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [strap_offset [core_span $layer] $strap $strap_edge_clear]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions, supply pins on M6
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo [lrepeat 4 $partition_halo]
add_pdn_stripe -grid partitions -layer M7 -width [dict get $strap_m7_partition width] \
    -spacing [dict get $strap_m7_partition spacing] -pitch [dict get $strap_m7_partition pitch] \
    -offset [dict get $strap_m7_partition offset]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid partitions -layers {M7 M8}

# parameter-buffer macros, supply pins on M4
define_pdn_grid -name bank_macros -voltage_domains CORE -macro -cells $bank_macro_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid bank_macros -layers {M4 M5}

pdngen

# bump sites
# Each site becomes pins on its own rail's M9 straps within the footprint,
# so supplies enter the mesh only where bumps will stand.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set m9     [[ord::get_db_tech] findLayer M9]
set half   [expr {$bump_size / 2.0}]
foreach {net_name type offset} [list VDD POWER 0.0 VSS GROUND [expr {$bump_pitch / 2.0}]] {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps $box
            }
        }
    }
    set sites 0
    foreach axis {x y} span [list [microns [$die dx]] [microns [$die dy]]] {
        set step  [expr {$bump_pitch / 2.0}]
        set count [expr {int(floor(($span - $bump_size) / $step)) + 1}]
        set start($axis) [expr {($span - ($count - 1) * $step) / 2.0 + $offset}]
    }
    for {set x $start(x)} {$x + $half <= [microns [$die dx]]} {set x [expr {$x + $bump_pitch}]} {
        for {set y $start(y)} {$y + $half <= [microns [$die dy]]} {set y [expr {$y + $bump_pitch}]} {
            set xl [dbu [expr {$x - $half}]]
            set yl [dbu [expr {$y - $half}]]
            set xh [dbu [expr {$x + $half}]]
            set yh [dbu [expr {$y + $half}]]
            set pieces 0
            foreach box $straps {
                set left   [expr {max($xl, [$box xMin])}]
                set right  [expr {min($xh, [$box xMax])}]
                set bottom [expr {max($yl, [$box yMin])}]
                set top    [expr {min($yh, [$box yMax])}]
                if {$left < $right && $bottom < $top} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $m9 $left $bottom $right $top
                    $pin setPlacementStatus FIRM
                    incr pieces
                }
            }
            if {$pieces == 0} {
                error [format "bump site of %s at (%.1f, %.1f) meets no M9 strap" $net_name $x $y]
            }
            incr sites
        }
    }
    puts "Bump sites: $sites on $net_name"
}

save_stage 2_pdn
