# Clock tree: root gate at the clock entry, tree under a skew limit, macro
# clock pins on the register tree, the tree evened out, the top's common
# delay, repair with the built clock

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
# from the net above the register leaf nearest to the pins, or from a net
# further up, whichever brings the macro's clock closer to those registers'.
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
set feed_chains {}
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
    while {[llength $feeds] < $macro_feed_levels} {
        set feed_driver [[net_driver [lindex $feeds end]] getInst]
        if {[$feed_driver findITerm A] eq "NULL"} {
            break
        }
        lappend feeds [[$feed_driver findITerm A] getNet]
    }
    set reference [register_clock_pin $best]
    if {[info exists macro_feed_buffers]} {
        estimate_parasitics -placement
        set target [late_clock_arrival [get_pins $reference]]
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
    set buffer [[net_driver [$first_pin getNet]] getInst]
    set buffer_input [$buffer findITerm A]
    set buffer_cell [get_cells [$buffer getName]]

    # A long wire from the feed to the pins' buffer would slow every other
    # load of the feed, the macro's own registers among them. Where the
    # level gives macro_feed_buffers, the wire hangs on a second buffer of
    # the macro's own, beside the feed's driver, so the feed sees one input.
    set feed_buffer ""
    if {[info exists macro_feed_buffers]} {
        insert_buffer -buffer_cell [lindex $macro_feed_buffers end] -load_pins [list [get_pins [$buffer getName]/A]] \
            -location [list [microns $buffer_x] [microns $y]] -buffer_name macro_feed -net_name macro_feed
        set feed_buffer [[net_driver [$buffer_input getNet]] getInst]
        set buffer_input [$feed_buffer findITerm A]
    }

    # The feed may be taken further up the tree and the cells made weaker,
    # so that the macro's clock meets its registers'. The gap also counts
    # how far the join moves those registers.
    set pin_name $name/[[$first_pin getMTerm] getName]
    set feed_masters [expr {$feed_buffer eq "" ? [list ""] : $macro_feed_buffers}]
    set chosen ""
    foreach feed $feeds {
        $buffer_input connect $feed
        if {$feed_buffer ne ""} {
            $feed_buffer setLocation {*}[[[net_driver $feed] getInst] getLocation]
        }
        estimate_parasitics -placement
        foreach feed_master $feed_masters {
            if {$feed_master ne ""} {
                replace_cell [get_cells [$feed_buffer getName]] [lindex [get_lib_cells */$feed_master] 0]
            }
            foreach master $clock_buffers {
                replace_cell $buffer_cell [lindex [get_lib_cells */$master] 0]
                set register [late_clock_arrival [get_pins $reference]]
                set gap [expr {abs([late_clock_arrival [get_pins $pin_name]] - $register)}]
                if {$feed_buffer ne ""} {
                    set gap [expr {abs([late_clock_arrival [get_pins $pin_name]] - $target) + abs($register - $target)}]
                }
                if {$chosen eq "" || $gap < $chosen_gap} {
                    set chosen [list $feed $feed_master $master]
                    set chosen_gap $gap
                }
            }
        }
    }
    lassign $chosen feed feed_master master
    $buffer_input connect $feed
    replace_cell $buffer_cell [lindex [get_lib_cells */$master] 0]
    if {$feed_buffer ne ""} {
        $feed_buffer setLocation {*}[[[net_driver $feed] getInst] getLocation]
        replace_cell [get_cells [$feed_buffer getName]] [lindex [get_lib_cells */$feed_master] 0]
        lappend feed_chains $feed_buffer $buffer
        set master "$feed_master and $master"
    }
    puts [format "Macro %s: %s on %s, %.1f ps from %s" $name $master [$feed getName] $chosen_gap $reference]
}
detailed_placement
puts "Macro clock pins joined to the register tree: [llength $macro_clocks] pins of [dict size $by_macro] macros"
estimate_parasitics -placement
balance_clock_tree

# tree evened out
# The builder balances gated branches coarsely and leaves a partition's
# sinks 45 ps apart, the depth macros and a few gated register groups
# latest. From the top level down, each clock buffer takes the cell that
# brings a sample of the sinks below it closest to the mean of all sinks.
# Buffers on the way to a partition's clock pin keep their cells, since the
# builder times those pins through the partition's view. Arrivals are late
# arrivals at SS, derates included, as the plan's budgets count them.

set clock_root_net [[$block findBTerm $clock_port] getNet]
set tree [clock_tree_below $clock_root_net]
set all_sinks {}
foreach entry $tree {
    lappend all_sinks {*}[lindex $entry 1]
}
set all_sinks [lsort -unique $all_sinks]
set tree_mean [mean_arrival $all_sinks]
set resized 0
foreach entry $tree {
    lassign $entry inst pins partition
    if {$partition || ![llength $pins] || abs([mean_arrival $pins] - $tree_mean) < $clock_trim_tolerance} {
        continue
    }
    set before [[$inst getMaster] getName]
    closest_cell $inst $pins $tree_mean
    if {[[$inst getMaster] getName] ne $before} {
        incr resized
    }
}
estimate_parasitics -placement
set arrivals [lmap pin $all_sinks { late_clock_arrival $pin }]
puts [format "Tree evened out: %d of %d clock buffers resized, mean %.1f ps, sample %.1f to %.1f ps" \
    $resized [llength $tree] $tree_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# macro feed chains held
# A chain's cells stay as they are from here on, through the balance after
# the detailed route and the ECO stage's trim. A resized buffer on a chain
# has its long wire routed again, which the trim cannot foresee: on a
# 207 um chain it read +10.8 ps for BUFx12f to BUFx6f, and the finished
# layout +23.5 ps (run record 2026-12-24-top-clock).
foreach inst $feed_chains {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# common delay at the clock port
# The neighbouring clusters are clocked later than our tree reaches. A
# chain of clock buffers between the port and the root buffer delays every
# sink of the engine alike, partitions included, so the paths between them
# share it and reconvergence removal takes its derates out. At the top the
# chain grows until the mean of the registers on the core ports' paths
# reaches port_register_target. The top places the partitions' clock pins
# for the partition tree's delay, so a partition whose own tree comes out
# faster takes a chain too, until the mean of its sinks reaches
# clock_tree_mean.

# One clock buffer between the port and its loads, beside the port's pin
proc delay_stage {net master name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $::clock_port] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pins [lmap iterm [net_loads $net] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name $name -net_name $name
}

set delay_pins {}
if {[info exists port_register_target]} {
    set delay_pins [port_register_pins $port_register_ports]
    if {![llength $delay_pins]} {
        error "no register on the paths of $port_register_ports"
    }
    set delay_target $port_register_target
    set delay_label "port registers"
} elseif {[info exists clock_tree_mean]} {
    set delay_pins $all_sinks
    set delay_target $clock_tree_mean
    set delay_label "sample of all sinks"
}
if {[llength $delay_pins]} {
    set before [mean_arrival $delay_pins]
    set now $before
    set step 0.0
    set stages {}
    while {$now < $delay_target} {
        delay_stage $clock_root_net $clock_delay_buffer clock_delay
        set stage_buffer [[lindex [net_loads $clock_root_net] 0] getInst]
        lappend stages $stage_buffer
        estimate_parasitics -placement
        set later [mean_arrival $delay_pins]
        set step [expr {$later - $now}]
        set now $later
        if {$step <= 0.0} {
            error "a delay stage moved the mean of the $delay_label by $step ps"
        }
    }
    # The chain grows past the target, and each stage then takes the clock
    # buffer that brings the mean closest to it. Routing makes the tree
    # faster, and the ECO stage slows the chain again with cells below BUFx4.
    set sample [spaced $delay_pins 96]
    foreach inst $stages {
        closest_cell $inst $sample $delay_target
    }

    # The balance after the detailed route would shorten the chain again.
    foreach inst $stages {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
    detailed_placement
    estimate_parasitics -placement
    set delay_times [lmap pin $delay_pins { late_clock_arrival $pin }]
    set arrivals [lmap pin $all_sinks { late_clock_arrival $pin }]
    puts [format "Common delay: %d stages, %s %.1f -> %.1f ps (%d, %.1f to %.1f ps), sample of all sinks %.1f to %.1f ps" \
        [llength $stages] $delay_label $before [mean_arrival $delay_pins] [llength $delay_pins] \
        [tcl::mathfunc::min {*}$delay_times] [tcl::mathfunc::max {*}$delay_times] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# registers ahead of the root gate
# The gate's enable register and the reset hold run on the ungated clock.
# The builder gives them a buffer chain of their own, balanced coarsely
# against the whole gated tree, and left them 40 ps after the mean of the
# port registers (limit 37 ps). They move to the net of that chain whose
# arrival comes nearest the gated registers' mean, and the buffers left
# driving nothing are removed.
if {$root_clock_gate ne ""} {
    set gate [find_instance $root_clock_gate]
    set root_net [[$gate findITerm CLK] getNet]

    set chain {}
    set ungated {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend chain $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || $inst eq $gate} {
                continue
            }
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend ungated $iterm
            }
        }
    }

    set gated {}
    set index 0
    set ungated_names [lmap iterm $ungated { [$iterm getInst] getName }]
    foreach pin [all_registers -clock $clock_port -edge_triggered -clock_pins] {
        if {[get_full_name [$pin instance]] ni $ungated_names && [incr index] % 10 == 0} {
            lappend gated $pin
        }
    }
    set target [mean_arrival $gated]
    set pins [lmap iterm $ungated { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set before [mean_arrival $pins]

    set best ""
    foreach net $chain {
        foreach iterm $ungated {
            $iterm connect $net
        }
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival $pins] - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    foreach iterm $ungated {
        $iterm connect $best
    }

    set removed 0
    foreach net [lreverse $chain] {
        set loads [llength [lsearch -all -not -inline [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
        if {$loads == 0 && $net ne $root_net} {
            set driver [net_driver $net]
            set buffer [$driver getInst]
            $driver disconnect
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
    }

    # held through the balance after routing, which would lengthen it again
    set net $best
    while {$net ne $root_net} {
        $net setDoNotTouch 1
        set driver [[net_driver $net] getInst]
        $driver setDoNotTouch 1
        set net [[$driver findITerm A] getNet]
    }
    estimate_parasitics -placement
    puts [format "Ungated registers: %d on %s, %.1f -> %.1f ps against the gated mean of %.1f ps, %d chain buffers removed" \
        [llength $ungated] [$best getName] $before [mean_arrival $pins] $target $removed]
}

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
