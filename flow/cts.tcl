# Clock tree: root gate at the clock entry, tree under a skew limit, macro
# clock pins on the register tree, the top's delay chains, repair with the
# built clock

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

# delay chains
# At the top, the tree builder clocks the partitions' pins so that their
# registers line up with ours, and our own sinks land well before the
# neighbouring clusters. Clock buffers are chained after the balanced tree:
# at the clock port, until the partitions' pins reach their target, and
# where our own sinks leave the partitions' paths, until our registers and
# memories reach theirs. Arrivals are late arrivals at SS, derates
# included, as the plan's budgets count them.

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_clock_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# Every tenth register of the clock, and every macro, stands for our sinks.
proc own_sink_sample {} {
    set sample {}
    set index 0
    foreach pin [all_registers -clock $::clock_port -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        if {[incr index] % 10 == 0} {
            lappend sample $pin
        }
    }
    foreach master $::macro_masters {
        foreach inst [instances_of_master $master] {
            foreach name $::macro_clock_pins {
                lappend sample [get_pins [$inst getName]/$name]
            }
        }
    }
    return $sample
}

proc is_partition {inst} {
    expr {[[$inst getMaster] getName] in $::hardened_blocks}
}

# Nets from the clock port to any partition clock pin, by name, each with
# its depth in buffers below the port
proc partition_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_partition $inst]} {
            continue
        }
        set chain {}
        set iterm [$inst findITerm $::clock_port]
        while {$iterm ne "NULL"} {
            set net [$iterm getNet]
            lappend chain $net
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set iterm [[$driver getInst] findITerm A]
        }
        set depth [llength $chain]
        foreach net $chain {
            dict set nets [$net getName] [incr depth -1]
        }
    }
    return $nets
}

# Loads of a net on the partitions' paths, and the loads that leave them
proc split_loads {net on_paths} {
    set staying {}
    set leaving {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set out [$inst findITerm Y]
        if {[is_partition $inst] || ($out ne "NULL" && [dict exists $on_paths [[$out getNet] getName]])} {
            lappend staying $iterm
        } else {
            lappend leaving $iterm
        }
    }
    list $staying $leaving
}

# Nets of the partitions' paths where our own sinks leave them
proc own_branches {} {
    set on_paths [partition_clock_nets]
    set branches {}
    dict for {name depth} $on_paths {
        set net [[ord::get_db_block] findNet $name]
        lassign [split_loads $net $on_paths] staying leaving
        if {[llength $leaving]} {
            lappend branches [list $depth $net]
        }
    }
    lsort -integer -decreasing -index 0 $branches
}

# The partitions' side of a net goes to a twin of its driver, in the same
# place, so that the driver's own input net becomes the branch point.
proc twin_driver {net} {
    set block [ord::get_db_block]
    lassign [split_loads $net [partition_clock_nets]] staying leaving
    set driver [[net_driver $net] getInst]
    set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_partition]
    $twin setOrient [$driver getOrient]
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block [$net getName]_partition]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $staying {
        $iterm disconnect
        $iterm connect $twin_net
    }
}

# One clock buffer between a net and some of its loads, beside the net's
# driver, or beside the clock pin for the port's net
proc delay_stage {loads master name} {
    set net [[lindex $loads 0] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set box [lindex [[lindex [[[ord::get_db_block] findBTerm $::clock_port] getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$driver getAvgXY] found x y
    }
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name $name -net_name $name
}

# Adds stages to a chain while the mean arrival at pins stays more than
# half a stage short of target, then gives the stage nearest the driver
# whichever clock buffer brings the mean closest. Returns the number of
# stages.
proc delay_chain {loads master name pins target} {
    set now [mean_arrival $pins]
    set step 0.0
    set stages {}
    while {$target - $now > $step / 2.0} {
        delay_stage $loads $master $name
        lappend stages [[net_driver [[lindex $loads 0] getNet]] getInst]
        estimate_parasitics -placement
        set later [mean_arrival $pins]
        set step [expr {$later - $now}]
        set now $later
        if {$step <= 0.0} {
            error "a stage of $name moved the mean arrival by $step ps"
        }
    }
    if {[llength $stages]} {
        closest_cell [lindex $stages 0] $pins $target
    }
    llength $stages
}

# Gives an instance the clock buffer that brings the mean arrival at pins
# closest to target.
proc closest_cell {inst pins target} {
    set cell [get_cells [$inst getName]]
    set best ""
    foreach master [lsort -unique [concat $::clock_buffers [[$inst getMaster] getName]]] {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set gap [expr {abs([mean_arrival $pins] - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $master
            set best_gap $gap
        }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
}

# Clock buffers of our own tree below the branch point, top level first,
# each with a sample of the register and macro clock pins it reaches.
# Clock gates are followed, not listed.
proc own_tree {loads} {
    set order {}
    set pending $loads
    while {[llength $pending]} {
        set next {}
        foreach iterm $pending {
            set inst [$iterm getInst]
            set out [$inst findITerm Y]
            if {$out eq "NULL"} {
                set out [$inst findITerm GCLK]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend order $inst
            }
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                continue
            }
            foreach load [[$out getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend next $load
                }
            }
        }
        set pending $next
    }
    set tree {}
    foreach inst [lreverse $order] {
        set sinks {}
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set below [$load getInst]
            if {[dict exists $tree [$below getName]]} {
                lappend sinks {*}[dict get $tree [$below getName]]
            } elseif {[$below findITerm Y] eq "NULL" && [$below findITerm GCLK] eq "NULL"} {
                lappend sinks [get_pins [$below getName]/[[$load getMTerm] getName]]
            } elseif {[$below findITerm GCLK] ne "NULL"} {
                lappend sinks {*}[gate_sinks $below $tree]
            }
        }
        dict set tree [$inst getName] [spaced $sinks 24]
    }
    lmap inst $order { list $inst [dict get $tree [$inst getName]] }
}

proc gate_sinks {gate tree} {
    set sinks {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set below [$load getInst]
        if {[dict exists $tree [$below getName]]} {
            lappend sinks {*}[dict get $tree [$below getName]]
        } elseif {[$below findITerm Y] eq "NULL"} {
            lappend sinks [get_pins [$below getName]/[[$load getMTerm] getName]]
        }
    }
    return $sinks
}

# At most count items of a list, evenly spaced
proc spaced {items count} {
    set length [llength $items]
    if {$length <= $count} {
        return $items
    }
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $items [expr {$i * $length / $count}]]
    }
    return $picked
}

if {[llength $hardened_blocks] && [info exists top_sink_target]} {
    set block_pins {}
    foreach inst [$block getInsts] {
        if {[is_partition $inst]} {
            lappend block_pins [get_pins [$inst getName]/$clock_port]
        }
    }
    set own_sinks [own_sink_sample]
    set pins_before [mean_arrival $block_pins]
    set own_before [mean_arrival $own_sinks]

    # one branch point
    # A chain on each of several branches would leave its delay outside the
    # common path of paths between the branches, where the derates count it
    # twice. The deepest branch point moves up until one is left.
    set twins 0
    while {[llength [set branches [own_branches]]] > 1} {
        twin_driver [lindex $branches 0 1]
        incr twins
    }
    estimate_parasitics -placement

    # our sinks evened out
    # The builder holds the partitions' registers, through their views, to
    # its skew limit too, and leaves our own sinks 35 ps apart, the crossbar
    # band at the die centre latest. From the top level down, each clock
    # buffer of our tree takes the cell that brings the sinks below it
    # closest to the mean of all of them.
    set resized 0
    if {[llength $branches]} {
        lassign [split_loads [lindex $branches 0 1] [partition_clock_nets]] staying leaving
        set mean [mean_arrival $own_sinks]
        foreach entry [own_tree $leaving] {
            lassign $entry inst pins
            if {![llength $pins] || abs([mean_arrival $pins] - $mean) < $clock_trim_tolerance} {
                continue
            }
            set before [[$inst getMaster] getName]
            closest_cell $inst $pins $mean
            if {[[$inst getMaster] getName] ne $before} {
                incr resized
            }
        }
        estimate_parasitics -placement
    }

    set port_loads [[[$block findBTerm $clock_port] getNet] getITerms]
    set root_stages [delay_chain $port_loads $clock_root_buffer clock_delay_root $block_pins $partition_pin_target]

    set top_stages 0
    if {[llength $branches]} {
        set branch [lindex $branches 0 1]
        lassign [split_loads $branch [partition_clock_nets]] staying leaving
        set driver [net_driver $branch]
        set master [expr {$driver eq "NULL" ? $clock_root_buffer : [[[$driver getInst] getMaster] getName]}]
        set top_stages [delay_chain $leaving $master clock_delay_top $own_sinks $top_sink_target]
    }

    # Each partition pin's own driver takes the clock buffer that brings
    # the pin closest to its target, which evens out the branches that the
    # twins and the chains have loaded differently.
    set by_driver {}
    foreach pin $block_pins {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set net [[$inst findITerm $clock_port] getNet]
        dict lappend by_driver [[[net_driver $net] getInst] getName] $pin
    }
    dict for {name pins} $by_driver {
        closest_cell [$block findInst $name] $pins $partition_pin_target
    }

    # The balance after the detailed route counts the partitions' registers
    # too, and delays the partitions' paths to close the gap that the chains
    # open on purpose. Every cell and net from the clock port to the
    # partition pins, and along our chain, is held as built.
    set held [dict keys [partition_clock_nets]]
    if {[llength $branches]} {
        set net [[lindex $leaving 0] getNet]
        while {[set driver [net_driver $net]] ne "NULL" && [$net getName] ni $held} {
            lappend held [$net getName]
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    foreach name $held {
        set net [$block findNet $name]
        $net setDoNotTouch 1
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 1
        }
    }

    detailed_placement
    estimate_parasitics -placement
    puts [format "Delay chains: %d twin drivers, %d clock buffers resized, %d stages at the clock port, %d where our sinks branch off" \
        $twins $resized $root_stages $top_stages]
    puts [format "Partition clock pins %.1f -> %.1f ps, own sinks %.1f -> %.1f ps (mean, late arrival at SS)" \
        $pins_before [mean_arrival $block_pins] $own_before [mean_arrival $own_sinks]]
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
