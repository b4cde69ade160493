# Holds a placed level and the flow's settings to the floorplan and scan
# targets. Prints one line a problem and exits 1 on any; a check that
# cannot run counts as a problem.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# targets of the specification and the plan, kept apart from the settings
set targets {
    cve_cascade {
        utilization {0.60 0.70} top_layer M6 supply_pin_layer M6 pin_edges {* east}
        chains 8 chain_ports 0
    }
    cve_top {
        utilization {0.00 0.85} top_layer M7 supply_pin_layer M9 max_channel 12.0
        pin_edges {{tri_* cmd_* clk rst_n} north {drain_* scan_*} south {apb_* pclk preset_n} west}
        chains 8 chain_ports 32 block_chains 8
    }
}
set target [dict get $targets $level]
set longest_chain 1500
set macro_orientations {R0 MY}

set problems 0
proc problem {item message} {
    incr ::problems
    puts "check_floorplan: $item: $message"
}

read_libraries
read_db [file join $results $::env(FLOW_STAGE).odb]
if {[info exists ::env(FLOW_CHECK_SETTINGS)]} {
    source $::env(FLOW_CHECK_SETTINGS)
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tech  [ord::get_db_tech]

proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc clean {name} {
    string map {\\ ""} $name
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# routing layers
if {$max_routing_layer ne [dict get $target top_layer]} {
    problem routing "signals route up to $max_routing_layer, the target is [dict get $target top_layer]"
}
if {[layer_number $min_routing_layer] < 1 || [layer_number $min_clock_layer] < [layer_number $min_routing_layer]} {
    problem routing "layers $min_routing_layer and $min_clock_layer do not fit under $max_routing_layer"
}
set top_level [layer_number [dict get $target top_layer]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$supply && [$layer getName] ne [dict get $target supply_pin_layer]} {
                problem routing "supply pin [$bterm getName] on [$layer getName]"
            }
            if {!$supply && [$layer getRoutingLevel] > $top_level} {
                problem routing "signal pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}

# utilization
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {$used / $core_area}]
lassign [dict get $target utilization] least most
if {$utilization < $least || $utilization > $most} {
    problem utilization [format "%.3f, outside %.2f to %.2f" $utilization $least $most]
}

# macros: orientation, placement, keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    problem macros "no macro found"
}
foreach inst $macros {
    set name   [clean [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        problem macros "$name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        problem macros "$name lies outside the die"
    }
    if {$master eq "cve_cascade"} {
        if {![dict exists $partition_corners $name]} {
            problem macros "partition $name has no corner"
            continue
        }
        set wanted [lindex [dict get $partition_corners $name] 1]
        if {[$inst getOrient] ne $wanted} {
            problem macros "$name is [$inst getOrient], not $wanted"
        }
        continue
    }
    if {[$inst getOrient] ni $macro_orientations} {
        problem macros "$name is [$inst getOrient], not R0 or MY"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] < [$box xMin] && [$keepout yMin] < [$box yMin]
            && [$keepout xMax] > [$box xMax] && [$keepout yMax] > [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        problem keepout "$name has no keep-out around it"
    }
}

# Pairs: slice k of buffer A (MY) beside slice k of buffer B (R0), pins
# facing across the channel.
if {$level eq "cve_cascade"} {
    foreach inst $macros {
        set fields [regexp -inline $depth_macro_regexp [clean [$inst getName]]]
        if {[llength $fields] == 3} {
            set pair([lindex $fields 1],[lindex $fields 2]) $inst
        }
    }
    foreach key [array names pair *,a] {
        set slice [lindex [split $key ,] 0]
        if {![info exists pair($slice,b)]} {
            problem macros "slice $slice has no buffer B macro"
            continue
        }
        set a [$pair($slice,a) getBBox]
        set b [$pair($slice,b) getBBox]
        if {[$pair($slice,a) getOrient] ne "MY" || [$pair($slice,b) getOrient] ne "R0"
            || [$a xMax] >= [$b xMin] || [$a yMin] != [$b yMin]} {
            problem macros "slice $slice: A and B do not face each other side by side"
        }
    }
}

# no cell inside a keep-out
set halo_dbu [dbu $macro_halo]
foreach inst [logic_instances] {
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [odb::Rect]
        set mbox [$macro getBBox]
        $keepout init [expr {[$mbox xMin] - $halo_dbu + 1}] [expr {[$mbox yMin] - $halo_dbu + 1}] \
            [expr {[$mbox xMax] + $halo_dbu - 1}] [expr {[$mbox yMax] + $halo_dbu - 1}]
        if {[overlaps $box $keepout]} {
            problem keepout "[clean [$inst getName]] lies in the keep-out of [clean [$macro getName]]"
            break
        }
    }
}

# channels at the top
if {[dict exists $target max_channel]} {
    dict for {name corner} $partition_corners {
        set corner_box([lindex $corner 0]) [[find_instance $name] getBBox]
    }
    foreach upper {NW NE} lower {SW SE} {
        set gap [microns [expr {[$corner_box($upper) yMin] - [$corner_box($lower) yMax]}]]
        puts [format "check_floorplan channel %s-%s %.2f um" $upper $lower $gap]
        if {$gap > [dict get $target max_channel] || $gap < 0} {
            problem channels [format "%.2f um between %s and %s" $gap $upper $lower]
        }
    }
    set column_west [$corner_box(NW) xMax]
    set column_east [$corner_box(NE) xMin]
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "cve_cascade"} {
            continue
        }
        set mbox [$inst getBBox]
        if {[$mbox xMin] < $column_west || [$mbox xMax] > $column_east} {
            problem macros "[clean [$inst getName]] is outside the column"
        }
    }
    foreach corner {NW NE SW SE} {
        set pbox $corner_box($corner)
        set side [expr {[string index $corner 1] eq "W" ? [$pbox xMin] - [$die xMin] : [$die xMax] - [$pbox xMax]}]
        set end  [expr {[string index $corner 0] eq "S" ? [$pbox yMin] - [$die yMin] : [$die yMax] - [$pbox yMax]}]
        if {[microns $side] > 0.1 || [microns $end] > 0.1} {
            problem channels "partition $corner is not in its corner of the die"
        }
    }
}

# pin sides
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        problem pins "$name has no pin"
        continue
    }
    set wanted ""
    foreach {patterns edge} [dict get $target pin_edges] {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {[pin_edge $bterm] ne $wanted} {
        problem pins "$name is on the [pin_edge $bterm] edge, not $wanted"
    }
}
set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
if {$level eq "cve_cascade"} {
    set middle [expr {([$clock_box yMin] + [$clock_box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]
} else {
    set middle [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]
}
if {abs([microns $middle]) > 0.5} {
    problem pins [format "%s is %.2f um from the middle of its edge" $clock_port [microns $middle]]
}
if {$level eq "cve_top"} {
    foreach name [ports_matching apb_*] {
        set pbox [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        if {[$pbox yMin] < [$corner_box(SW) yMax] || [$pbox yMax] > [$corner_box(NW) yMin]} {
            problem pins "$name is outside the channel between NW and SW"
        }
    }
}

# scan chains
# Each chain is followed from its scan_in port through SI pins and the
# buffers and inverters that repair added, to its scan_out port.
proc is_follower {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc next_on_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list scan $iterm]
            } elseif {[is_follower $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isBlock]} {
                lappend found [list block $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}
set chains [dict get $target chains]
set first_port [dict get $target chain_ports]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
        set scan_pins {}
        set ports {}
        foreach item [next_on_chain $net] {
            lassign $item kind object
            if {$kind eq "scan"} {
                lappend scan_pins $object
            } elseif {$kind eq "port"} {
                lappend ports $object
            }
        }
        if {[llength $scan_pins] == 1} {
            set inst [[lindex $scan_pins 0] getInst]
            if {[dict get $scan_flops $inst]} {
                problem chains "chain $port passes [clean [$inst getName]] twice"
                break
            }
            dict set scan_flops $inst 1
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $scan_pins] == 0 && "scan_out\[$port\]" in $ports} {
            set ended 1
        } else {
            problem chains "chain $port forks or breaks after $length flops"
            break
        }
    }
    if {!$ended} {
        continue
    }
    if {$length == 0 || $length > $longest_chain} {
        problem chains "chain $port holds $length flops"
    }
    if {$last ne "" && [regexp $sync_first_stage_regexp [clean [$last getName]]]} {
        problem chains "chain $port ends on the synchronizer stage [clean [$last getName]]"
    }
    puts "check_floorplan chain scan_in\[$port\] $length flops"
}
dict for {inst on_chain} $scan_flops {
    if {!$on_chain} {
        problem chains "[clean [$inst getName]] is on no chain"
    }
}

# partition chains pass through the top
if {[dict exists $target block_chains]} {
    set cascade 0
    foreach name [dict keys $partition_corners] {
        set inst [find_instance $name]
        for {set bit 0} {$bit < [dict get $target block_chains]} {incr bit} {
            set port [expr {[dict get $target block_chains] * $cascade + $bit}]
            set reached [next_on_chain [[$block findBTerm "scan_in\[$port\]"] getNet]]
            if {[list block [$inst findITerm "scan_in\[$bit\]"]] ni $reached} {
                problem chains "scan_in\[$port\] does not reach $name"
            }
            set reached [next_on_chain [[$inst findITerm "scan_out\[$bit\]"] getNet]]
            if {[list port "scan_out\[$port\]"] ni $reached} {
                problem chains "$name scan_out\[$bit\] does not reach scan_out\[$port\]"
            }
        }
        incr cascade
    }
}

puts [format "check_floorplan utilization %.3f" $utilization]
if {$problems} {
    puts "check_floorplan FAIL $level: $problems problems"
    exit 1
}
puts "check_floorplan PASS $level"
