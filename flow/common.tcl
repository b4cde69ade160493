# Shared set-up for the stage scripts

set flow_dir     [file dirname [file normalize [info script]]]
set level        $::env(FLOW_LEVEL)
set results      $::env(FLOW_RESULTS)
set platform_dir $::env(PLATFORM_DIR)
source [file join $flow_dir config $level.tcl]

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

proc platform_file {pattern} {
    set found [glob -nocomplain [file join $::platform_dir $pattern]]
    if {[llength $found] != 1} {
        error "expected one platform file for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Liberty files of one corner (SS or FF) for every flavour in use
proc corner_liberty {corner} {
    set files {}
    foreach flavour $::vt_flavors {
        set vt [dict get {L LVT R RVT SL SLVT} $flavour]
        lappend files [platform_file "lib/merged/asap7sc7p5t_${vt}_${corner}.lib"]
    }
    foreach master $::macro_masters {
        lappend files [platform_file "lib/merged/$master.lib"]
    }
    foreach view [block_views $corner] {
        lappend files [lindex $view 1]
    }
    return $files
}

# {lef lib} of each hardened block; the partition has none
proc block_views {corner} {
    set views {}
    foreach block $::hardened_blocks {
        set folder [file join $::env(FLOW_BLOCKS) $block abstract]
        lappend views [list [file join $folder $block.lef] [file join $folder ${block}_$corner.lib]]
    }
    return $views
}

proc read_libraries {{corner SS}} {
    read_lef [platform_file "lef/asap7_tech_1x_*.lef"]
    foreach flavour $::vt_flavors {
        read_lef [platform_file "lef/asap7sc7p5t_28_${flavour}_1x_*.lef"]
    }
    foreach master $::macro_masters {
        read_lef [platform_file "lef/$master.lef"]
    }
    foreach view [block_views $corner] {
        read_lef [lindex $view 0]
    }
    foreach file [corner_liberty $corner] {
        read_liberty $file
    }
}

# Timing set-up shared by every stage after the floorplan. Output budgets
# counted from a reference pin are restated at the end unless restate is 0.
proc read_timing {sdc {restate 1}} {
    set ::referenced_outputs {}
    trace add execution set_output_delay enter note_referenced_output
    try {
        read_sdc $sdc
    } finally {
        trace remove execution set_output_delay enter note_referenced_output
    }
    source [file join $::platform_dir setRC.tcl]
    set_wire_rc -clock -layer $::clock_wire_layer
    set_timing_derate -early [expr {1.0 - $::ocv_derate}]
    set_timing_derate -late  [expr {1.0 + $::ocv_derate}]
    foreach master $::macro_masters {
        set_timing_derate -cell_delay -early [expr {1.0 - $::typical_only_derate}] [get_lib_cells */$master]
        set_timing_derate -cell_delay -late  [expr {1.0 + $::typical_only_derate}] [get_lib_cells */$master]
    }
    set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
    set_dont_use $::dont_use
    if {$restate} {
        restate_referenced_outputs
    }
}

proc note_referenced_output {command operation} {
    if {"-reference_pin" in $command} {
        lappend ::referenced_outputs [lrange $command 1 end]
    }
}

# The sign-off's timer counts an output budget from the clock arrival at
# its reference pin on the data's own side, late for setup and early for
# hold, with no reconvergence credit. The layout tool's timer captures at
# the reference pin as at a register, early for setup and late for hold,
# which put the output ports 27 to 55 ps of setup and 11 to 28 ps of hold
# below the sign-off. Each such budget is set again against the clock edge,
# less the reference's late latency at SS and its early latency at FF, the
# corners of setup and hold. Setup at FF and hold at SS then count from the
# other corner's latency. The latencies are those of the parasitics in
# view, so this runs again when they change.
proc restate_referenced_outputs {} {
    foreach words $::referenced_outputs {
        unset -nocomplain clock
        set flags {}
        set sides {}
        set values {}
        for {set i 0} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            switch -- $word {
                -clock { set clock [lindex $words [incr i]] }
                -reference_pin { set pin [lindex $words [incr i]] }
                -max - -min { lappend sides [string range $word 1 end] }
                -rise - -fall { lappend flags $word }
                -source_latency_included - -network_latency_included {}
                default {
                    if {[string match -* $word] && ![string is double -strict $word]} {
                        error "set_output_delay $word with -reference_pin is not restated: $words"
                    }
                    lappend values $word
                }
            }
        }
        if {[llength $values] != 2 || ![info exists clock]} {
            error "set_output_delay with -reference_pin is not restated: $words"
        }
        lassign $values delay ports
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach side $sides {
            lassign [dict get {max {SS late} min {FF early}} $side] scene arrival
            set latency [clock_edge_latency $pin $clock $scene $arrival]
            set_output_delay {*}$flags -clock $clock -$side -source_latency_included \
                [expr {$delay - $latency}] $ports
        }
    }
}

# Early or late latency of the rising clock edge at a pin, at one scene
proc clock_edge_latency {pin clock scene arrival} {
    set clock [lindex [get_clocks $clock] 0]
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising edge of [get_name $clock] at [get_full_name $pin] in $scene"
    }
    expr {[set $arrival] - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

proc load_stage {stage} {
    read_libraries
    read_db [file join $::results $stage.odb]
    read_timing $::env(FLOW_SDC)
}

proc save_stage {stage} {
    write_db [file join $::results $stage.odb]
}

# Standard-cell instances of the design, taps and fill left out
proc logic_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        lappend found $inst
    }
    return $found
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid {offset 0.0}} {
    expr {$offset + round(($value - $offset) / $grid) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Ports matching a glob, buses in bit order
proc ports_matching {pattern} {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} {
            continue
        }
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        lappend keyed [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    lmap entry [lsort -index 1 -integer [lsort -index 0 $keyed]] { lindex $entry 2 }
}

# Ports of several globs in list order, each port once
proc ports_in_order {patterns} {
    set order {}
    foreach pattern $patterns {
        foreach name [ports_matching $pattern] {
            if {$name ni $order} {
                lappend order $name
            }
        }
    }
    return $order
}

# Track pitch and offset of a layer across an edge
proc track_pattern {layer vertical} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set track_grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {$vertical} {
        set pattern [$track_grid getGridPatternX 0]
    } else {
        set pattern [$track_grid getGridPatternY 0]
    }
    list [microns [lindex $pattern 2]] [microns [lindex $pattern 0]]
}

# Spreads pins evenly from one point to another along an edge, the layers
# taken in turn, each pin snapped to its layer's tracks. inward is 1 on the
# south and west edges and -1 on the north and east edges.
proc place_pin_row {names layers from to edge_position vertical inward} {
    set count [llength $names]
    set step  [expr {$count ? ($to - $from) / double($count) : 0}]
    array set last {}
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        lassign [track_pattern $layer $vertical] pitch offset
        set along [snap [expr {$from + ($i + 0.5) * $step}] $pitch $offset]
        if {[info exists last($layer)] && abs($along - $last($layer)) < 2 * $pitch - 1e-6} {
            error "$count pins do not fit between $from and $to on $layers"
        }
        set last($layer) $along
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set width [microns [$tech_layer getWidth]]
        set depth [expr {10 * $width}]
        set across [snap [expr {$edge_position + $inward * $depth / 2.0}] 0.001]
        if {$vertical} {
            place_pin -pin_name [lindex $names $i] -layer $layer \
                -location [list $along $across] -pin_size [list $width $depth]
        } else {
            place_pin -pin_name [lindex $names $i] -layer $layer \
                -location [list $across $along] -pin_size [list $depth $width]
        }
    }
}

proc instances_of_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# Hard placement blockage around a macro, the size of its halo
proc add_keepout {inst halo} {
    set box [$inst getBBox]
    set margin [dbu $halo]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Standard-cell area, counting each flop at the size of its scan twin
proc cell_area_after_scan {} {
    set area 0.0
    foreach inst [logic_instances] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} $name -> base flavour]
            && [dict exists $::scan_flop_map $base]} {
            set master [[ord::get_db] findMaster "[dict get $::scan_flop_map $base]_$flavour"]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Offset that centres a grid of VDD and VSS strap pairs on a span, keeping
# the outer pairs clear of its ends.
proc strap_offset {span strap clear} {
    set pair  [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
    set pitch [dict get $strap pitch]
    set pairs [expr {int(floor(($span - 2 * $clear - $pair) / $pitch)) + 1}]
    snap [expr {($span - ($pairs - 1) * $pitch - $pair) / 2.0}] 0.004
}

# An instance by its name as written in the netlist, escapes aside
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
