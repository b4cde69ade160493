# ECO on the routed layout: repair on its extraction at both corners, the
# changed cells placed and their nets routed again, then extracted anew

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir late_stages.tcl]
source [file join $flow_dir clock_trim.tcl]

set started [clock seconds]
load_built_stage 6_route
read_extraction [file join $results 6_route.spef]
set block [ord::get_db_block]

# Worst setup and hold slack at each corner, in ps
proc corner_slacks {} {
    set figures {}
    foreach corner {SS FF} {
        dict set figures setup_$corner [worst_slack -max -scene $corner]
        dict set figures hold_$corner [worst_slack -min -scene $corner]
    }
    return $figures
}

# Least slack to the slew and capacitance limits, as a share of the limit.
# The scan enable is freed of its case analysis here, as in repair_limits.
proc limit_shares {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    set shares [dict create slew [sta::max_slew_check_slack_limit] \
        capacitance [sta::max_capacitance_check_slack_limit]]
    set_case_analysis 0 [get_ports $::scan_enable_port]
    return $shares
}

# Master, location and orientation of every instance
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Pins of every signal net with their boxes. A threshold swap keeps each
# pin box, since the flavours share their layouts, so its nets keep their
# wires.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set found [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend found [list [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set pins [$net getName] [lsort $found]
    }
    return $pins
}

# Length, entry count and box of every signal net's wire
proc net_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
            set box [$wire getBBox]
            dict set wires [$net getName] \
                [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $wires
}

proc entry {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return ""
}

proc violation_count {report} {
    set stream [open $report r]
    set count [regexp -all {violation type} [read $stream]]
    close $stream
    return $count
}

# Reasons to take the ECO back: a check that ends below both its margin
# and where it stood, antenna violations, which the library has no diode to
# repair, or more router violations than the routed layout had
proc eco_losses {} {
    set losses {}
    set checks [list setup [worst_slack -max] $::setup_margin [dict get $::worst_before setup] \
        hold [worst_slack -min] $::hold_margin [dict get $::worst_before hold]]
    foreach {check slack margin earlier} $checks {
        if {$slack < min($margin, $earlier)} {
            lappend losses [format "%s slack %.2f ps, from %.2f ps" $check $slack $earlier]
        }
    }
    set shares [limit_shares]
    foreach {limit margin} [list slew [expr {$::repair_slew_margin / 100.0}] capacitance 0.0] {
        set share [dict get $shares $limit]
        set earlier [dict get $::limits_before $limit]
        if {$share < min($margin, $earlier)} {
            lappend losses [format "%s at %.3f of its limit, from %.3f" $limit $share $earlier]
        }
    }
    if {$::antenna_violations > 0} {
        lappend losses "$::antenna_violations antenna violations"
    }
    set violations [violation_count $::drc_report]
    if {$violations > $::route_violations} {
        lappend losses "$violations router violations, from $::route_violations"
    }
    foreach loss $losses {
        puts "ECO loss: $loss"
    }
    return $losses
}

proc timing_misses {} {
    set misses {}
    if {[worst_slack -max] < $::eco_setup_margin} {
        lappend misses setup
    }
    if {[worst_slack -min] < $::hold_margin} {
        lappend misses hold
    }
    set shares [limit_shares]
    if {[dict get $shares slew] < $::repair_slew_margin / 100.0 || [dict get $shares capacitance] < 0.0} {
        lappend misses limits
    }
    return $misses
}

# what misses
set before [corner_slacks]
set worst_before [dict create setup [worst_slack -max] hold [worst_slack -min]]
set limits_before [limit_shares]
# The ECO repairs setup to a margin of its own where the level gives one
# (eco_setup_margin), and otherwise to the stages' setup margin. The edits
# are taken back only below the stages' margin (eco_losses).
if {![info exists eco_setup_margin]} {
    set eco_setup_margin $setup_margin
}
set misses [timing_misses]
set clock_trim [info exists eco_port_window]
puts [format "ECO on the routed extraction: setup %.2f ps at SS, %.2f at FF; hold %.2f ps at SS, %.2f at FF; misses: %s" \
    [dict get $before setup_SS] [dict get $before setup_FF] [dict get $before hold_SS] [dict get $before hold_FF] \
    [expr {[llength $misses] ? [join $misses {, }] : "none"}]]

set cells_before [cell_places]
set pins_before [net_pins]
set wires_before [net_wires]
set route_violations [violation_count [file join $results 6_route_drc.rpt]]
set drc_report [file join $results 6_eco_drc.rpt]
set repinned {}
set kept 0

if {[llength $misses] || $clock_trim} {
    set kept [try_edits {
        global_route -start_incremental
        if {$clock_trim} {
            set clock_figures [trim_clock]
            # The trim moves the mean arrival, from which the port budgets
            # count: the constraints are read again.
            read_timing $::env(FLOW_SDC)
            set misses [timing_misses]
            puts "ECO after the clock trim: setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps, misses: [expr {[llength $misses] ? [join $misses {, }] : "none"}]"
        }

        # repair
        if {"limits" in $misses} {
            repair_limits
        }
        if {"setup" in $misses} {
            repair_setup $eco_setup_margin
        }
        # Hold is repaired first where setup keeps the ECO's margin, and
        # then at any setup cost down to zero.
        if {[worst_slack -min] < $hold_margin} {
            repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
        }
        if {[worst_slack -min] < $hold_margin} {
            repair_timing -hold -hold_margin $hold_margin
        }

        # placement of the changed cells
        # Every cell that kept its master and place is locked, so that only
        # new and resized cells move, and unlocked after.
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED"
                && [entry $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        # wires of the nets whose pins changed or moved
        dict for {name pins} [net_pins] {
            if {[entry $pins_before $name] ne $pins} {
                lappend repinned $name
            }
        }
        foreach name $repinned {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }

        # incremental route
        global_route -end_incremental
        detailed_route -output_drc $drc_report -verbose 1
        set antenna_violations [check_antennas -report_file [file join $results 6_eco_antenna.rpt]]

        # extraction
        extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
        write_spef [file join $results 6_eco.spef]
        read_extraction [file join $results 6_eco.spef]
    } {![llength [eco_losses]]}]
    if {!$kept} {
        puts "ECO: the edits are taken back"
        set repinned {}
        unset antenna_violations
    }
} else {
    puts "ECO: nothing to repair"
}

# The routed layout stands where nothing was repaired or the ECO was taken
# back, with its own extraction and router report.
if {!$kept} {
    foreach {from to} {6_route.spef 6_eco.spef 6_route_drc.rpt 6_eco_drc.rpt} {
        file delete [file join $results $to]
        file copy [file join $results $from] [file join $results $to]
    }
}

# router violations and opens
set route_violations [violation_count $drc_report]
set wiring_faults [check_wires]
puts "Router violations: $route_violations, wiring faults: $wiring_faults"

save_stage 6_eco

# changes
# A net counts as touched where its pins or its wire differ from the routed
# layout's, so neighbours that the router moved aside count too.
set after [corner_slacks]
set limits_after [limit_shares]
set pins_after [net_pins]
set wires_after [net_wires]
set touched {}
foreach name [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
    if {[entry $pins_before $name] ne [entry $pins_after $name]
        || [entry $wires_before $name] ne [entry $wires_after $name]} {
        lappend touched $name
    }
}

set cells_after [cell_places]
set added {}
set resized {}
set moved {}
dict for {name place} $cells_after {
    set earlier [entry $cells_before $name]
    if {$earlier eq ""} {
        lappend added "$name [lindex $place 0]"
    } elseif {[lindex $earlier 0] ne [lindex $place 0]} {
        lappend resized "$name [lindex $earlier 0] [lindex $place 0]"
    } elseif {$earlier ne $place} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]

set outcome [expr {!([llength $misses] || $clock_trim) ? "none" : ($kept ? "kept" : "taken back")}]
set eco_lines {}
lappend eco_lines [format "eco_misses       %s" [expr {[llength $misses] ? [join $misses ,] : "none"}]]
lappend eco_lines [format "eco_edits        %s" $outcome]
if {$kept && $clock_trim} {
    foreach {key label} {top_before top_sinks_before top_after top_sinks_trim ports_before port_regs_before
            ports_after port_regs_trim pins_before part_pins_before pins_after part_pins_trim} {
        lappend eco_lines [format "%-16s %.1f / %.1f / %.1f ps" $label {*}[dict get $clock_figures $key]]
    }
    lappend eco_lines [format "clock_trimmed    %d buffers, top aimed at %.1f ps" \
        [dict get $clock_figures trimmed] [dict get $clock_figures top_target]]
    lappend eco_lines [format "clock_delay      %s, ports aimed at %.1f ps" \
        [join [dict get $clock_figures stages] ,] [dict get $clock_figures port_target]]
    lappend eco_lines [format "clock_lifted     %d buffers" [dict get $clock_figures lifted]]
}
# The held window on the stage's own extraction, after its repair and
# routing; the recovery restores the tree to where this stage leaves it.
if {$clock_trim} {
    set window_missed [window_misses]
    lappend eco_lines [format "clock_window     %s: %s" [expr {[llength $window_missed] ? "missed" : "held"}] \
        [expr {[llength $window_missed] ? [join $window_missed "; "] : [clock_window_line]}]]
}
foreach key {setup_SS setup_FF hold_SS hold_FF} {
    lappend eco_lines [format "%-16s %.2f -> %.2f" ${key}_ps [dict get $before $key] [dict get $after $key]]
}
foreach key {slew capacitance} {
    lappend eco_lines [format "%-16s %.3f -> %.3f" ${key}_share [dict get $limits_before $key] [dict get $limits_after $key]]
}
lappend eco_lines [format "cells_added      %d" [llength $added]]
lappend eco_lines [format "cells_resized    %d" [llength $resized]]
lappend eco_lines [format "cells_removed    %d" [llength $removed]]
lappend eco_lines [format "cells_moved      %d" [llength $moved]]
lappend eco_lines [format "nets_repinned    %d" [llength $repinned]]
lappend eco_lines [format "nets_touched     %d" [llength $touched]]
lappend eco_lines [format "eco_seconds      %d" [expr {[clock seconds] - $started}]]
puts [join $eco_lines \n]

# Every changed cell and touched net, for review of the patch
set stream [open [file join $results 6_eco_changes.rpt] w]
foreach {heading entries} [list added $added resized $resized removed $removed moved $moved \
        "nets repinned" $repinned "nets touched" $touched] {
    puts $stream "# [llength $entries] $heading"
    if {[llength $entries]} {
        puts $stream [join $entries \n]
    }
}
close $stream

set stage 6_eco
source [file join $flow_dir report_stage.tcl]

# The ECO's figures go under the stage's, ahead of the paths.
set stream [open $report_file r]
set text [read $stream]
close $stream
set split [string first "\n\n" $text]
set stream [open $report_file w]
puts $stream [string range $text 0 $split-1]
puts $stream [join $eco_lines \n]
puts -nonewline $stream [string range $text $split+1 end]
close $stream
