# Clock tree: root gate at the clock entry, tree under a skew limit, macro
# clock pins on the register tree, repair with the built clock

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir late_stages.tcl]

read_corner_libraries
read_db [file join $results 4_place.odb]
read_timing $::env(FLOW_SDC)
set block [ord::get_db_block]

# root gate
# The partition's clock enters through one gate. It stands beside the clock
# pin, so that the whole tree hangs below it and the ungated branch stays short.
if {$root_clock_gate ne ""} {
    set gate [find_instance $root_clock_gate]
    set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set gate_width [microns [[$gate getMaster] getWidth]]
    set die [$block getDieArea]
    set x [expr {min($pin_x, [microns [$die xMax]] - $root_gate_inset) - $gate_width}]
    set y [snap_down $pin_y $row_height]
    place_inst -name [$gate getName] -location [list [snap_down $x 0.054] $y]
    detailed_placement
    $gate setPlacementStatus FIRM
    puts [format "Root gate %s at (%.2f, %.2f), clock pin at (%.2f, %.2f)" \
        $root_clock_gate {*}[lmap value [$gate getLocation] { microns $value }] $pin_x $pin_y]
}

# port buffers
# Every port that switches meets a buffer of its own, so that its load and
# drive do not depend on the logic behind it.
buffer_ports -inputs -outputs

# macro clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well before the
# registers beside them. Their clock pins are taken off here and joined to
# the nearest leaf of the register tree once it is built.
set macro_clocks {}
foreach master $macro_masters {
    foreach inst [instances_of_master $master] {
        foreach pin $macro_clock_pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "Macro clock pins off the tree: [llength $macro_clocks]"

# tree
estimate_parasitics -placement
build_clock_tree
report_cts

# macro clock pins onto the register tree
# Each macro gets a leaf buffer of its own beside its clock pins. It is fed
# from the net above the register leaf nearest to the pins, or from the net
# above that, whichever brings the macro's clock closer to those registers'.
# Clock gates start branches of their own and are not followed.
proc register_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc register_clock_pin {net} {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![$iterm isOutputSignal] && [get_property [get_pins $name] is_register_clock]} {
            return $name
        }
    }
}

set by_macro {}
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    dict lappend by_macro [[$iterm getInst] getName] $entry
}
set halo_dbu [dbu $macro_halo]
dict for {name entries} $by_macro {
    set inst [$block findInst $name]
    set net_name [lindex $entries 0 1]
    if {![info exists leaves($net_name)]} {
        set leaves($net_name) [register_leaves [$block findNet $net_name]]
    }
    set first_pin [lindex $entries 0 0]
    lassign [$first_pin getAvgXY] found x y

    set best ""
    foreach leaf $leaves($net_name) {
        lassign [[net_driver $leaf] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_buffer [[net_driver $best] getInst]
    set feeds [list [[$leaf_buffer findITerm A] getNet]]
    set feed_driver [[net_driver [lindex $feeds 0]] getInst]
    if {[$feed_driver findITerm A] ne "NULL"} {
        lappend feeds [[$feed_driver findITerm A] getNet]
    }
    set pins {}
    foreach entry $entries {
        [lindex $entry 0] connect [lindex $feeds 0]
        lappend pins [get_pins $name/[[[lindex $entry 0] getMTerm] getName]]
    }

    # beside the pins, outside the halo, on the side the pins face
    set master [$leaf_buffer getMaster]
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - $halo_dbu - [$master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $halo_dbu}]
    }
    insert_buffer -buffer_cell [$master getName] -load_pins $pins \
        -location [list [microns $buffer_x] [microns $y]] \
        -buffer_name macro_clock -net_name macro_clock
    set buffer_input [[net_driver [$first_pin getNet]] getInst]
    set buffer_input [$buffer_input findITerm A]

    set reference [register_clock_pin $best]
    set pin_name $name/[[$first_pin getMTerm] getName]
    set chosen ""
    foreach feed $feeds {
        $buffer_input connect $feed
        estimate_parasitics -placement
        set gap [expr {abs([late_clock_arrival [get_pins $pin_name]] - [late_clock_arrival [get_pins $reference]])}]
        if {$chosen eq "" || $gap < $chosen_gap} {
            set chosen $feed
            set chosen_gap $gap
        }
    }
    $buffer_input connect $chosen
    puts [format "Macro %s: leaf buffer on %s, %.1f ps from %s" $name [$chosen getName] $chosen_gap $reference]
}
detailed_placement
puts "Macro clock pins joined to the register tree: [llength $macro_clocks] pins of [dict size $by_macro] macros"
estimate_parasitics -placement
balance_clock_tree

# repair with the built clock
# The SDC is read again so that port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_timing $::env(FLOW_SDC)
estimate_parasitics -placement
repair_limits
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin

return_slvt $slvt_share
detailed_placement
check_placement -verbose

save_stage 5_cts
set stage 5_cts
estimate_parasitics -placement
source [file join $flow_dir report_stage.tcl]
