# Standard-cell power, threshold mix, area and added buffers of the engine at TT (OpenSTA)

set annotated_min_pct 95.0
# Per-instance sums must agree with report_power's groups to this share.
# report_power adds up in single precision, which moved the busy window's
# logic switching power by 1.2e-4 of itself on release 1.1.
set group_tolerance 1e-3

proc fail {message} {
    puts "power_report FAIL: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
    return $path
}

set top_netlist [need_file [need POWER_REPORT_TOP_NETLIST]]
set top_spef [need_file [need POWER_REPORT_TOP_SPEF]]
set top_def [need_file [need POWER_REPORT_TOP_DEF]]
set partition_netlist [need_file [need POWER_REPORT_PARTITION_NETLIST]]
set partition_spef [need_file [need POWER_REPORT_PARTITION_SPEF]]
set partition_def [need_file [need POWER_REPORT_PARTITION_DEF]]
set sdc [need_file [need POWER_REPORT_SDC]]
set scope [need POWER_REPORT_SCOPE]
set activity_dir [need POWER_REPORT_ACTIVITY]
set work [need POWER_REPORT_WORK]
file mkdir $work
set figures_file [file join $work power.figures]
file delete $figures_file

set figures {}
proc figure {key value} {
    dict set ::figures $key $value
}

proc add {name value} {
    upvar 1 $name sum
    set sum [expr {[info exists sum] ? $sum + $value : $value}]
}

# Cell sizes
set cell_area {}
foreach lef [need POWER_REPORT_LEF] {
    set stream [open [need_file $lef] r]
    set master ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            continue
        }
        if {$master ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set cell_area $master [expr {$width * $height}]
            set master ""
        }
    }
    close $stream
}
if {![dict size $cell_area]} {
    fail "no cell size in [need POWER_REPORT_LEF]"
}

# Window times from the workload's FIGURE lines
set times {}
set stream [open [need_file [file join $activity_dir windows]] r]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
        dict set times {*}$line
    }
}
close $stream
foreach window {busy idle} {
    foreach edge {start end} {
        if {![dict exists $times ${window}_${edge}_ns] || ![string is double -strict [dict get $times ${window}_${edge}_ns]]} {
            fail "no ${window}_${edge}_ns in [file join $activity_dir windows]"
        }
    }
    need_file [file join $activity_dir $window.saif]
}

# Design
suppress_msg 1212
foreach library [need POWER_REPORT_LIBERTY] {
    read_liberty [need_file $library]
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design cve_top
set copies [lsort [lmap cell [get_cells -filter "ref_name == cve_cascade" *] { get_full_name $cell }]]
if {[llength $copies] != 4} {
    fail "[llength $copies] instances of cve_cascade in the top, expected 4"
}
# Constraints as check-idle-power reads them, with the clocks propagated
read_sdc $sdc
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
set annotated_pins_max [llength [get_pins -hierarchical *]]

# One window's activity. The simulator escapes the dots, brackets and
# dollars of instance names, which the SAIF reader then fails to match, so
# each file is read through a copy with those escapes taken out. Every pin
# must take its activity from the file; pins that the last window or the
# register pass set are overwritten by it.
proc read_window {window} {
    global activity_dir times work scope annotated_min_pct annotated_pins_max
    set saif [file join $activity_dir $window.saif]
    set stream [open $saif r]
    set text [string map {\\. . \\[ [ \\] ] \\$ $} [read $stream]]
    close $stream
    set length [expr {[dict get $times ${window}_end_ns] - [dict get $times ${window}_start_ns]}]
    if {![regexp {\(TIMESCALE 1 ps\)} $text] || ![regexp {\(DURATION (\d+)\)} $text -> duration]} {
        fail "$window: $saif gives no duration in ps"
    }
    if {abs($duration / 1000.0 - $length) > 0.1} {
        fail "$window: $saif spans [expr {$duration / 1000.0}] ns, the window $length ns"
    }
    set plain [file join $work $window.names.saif]
    set stream [open $plain w]
    puts -nonewline $stream $text
    close $stream
    unset text

    read_saif -scope $scope $plain
    file delete $plain
    with_output_to_variable annotation {report_activity_annotation}
    set sources {}
    foreach line [split $annotation \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 2 && [regexp {^[0-9]+$} [lindex $words 1]]} {
            dict set sources {*}$words
        }
    }
    if {![dict exists $sources saif] || ![dict exists $sources unannotated]} {
        puts $annotation
        fail "$window: report_activity_annotation gave no saif and unannotated counts"
    }
    dict for {source count} $sources {
        if {$source ni {saif unannotated} && $count > 0} {
            fail "$window: $count pins take their activity from $source, not from $saif"
        }
    }
    set annotated [dict get $sources saif]
    set pins [expr {$annotated + [dict get $sources unannotated]}]
    if {$pins > $annotated_pins_max} {
        puts $annotation
        fail "$window: report_activity_annotation counts more pins than the design has"
    }
    set percent [expr {100.0 * $annotated / $pins}]
    puts [format "power_report %s activity: %d of %d pins annotated (%.1f%%) from %s, %.1f to %.1f ns" \
        $window $annotated $pins $percent $saif [dict get $times ${window}_start_ns] [dict get $times ${window}_end_ns]]
    if {$percent < $annotated_min_pct} {
        fail "$window: only [format %.1f $percent]% of the pins take activity from $saif"
    }
    return $annotated
}

# The busy window is read first, so that a file that names too few pins
# fails before the long steps.
set annotated_counts [read_window busy]

# Leaf cells by level, threshold flavour and kind. Kinds follow
# report_power's groups: a cell whose every output is in the clock network
# is a clock cell (tree buffer or inverter, clock gate, or other), a
# register is sequential, the rest is logic.
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells $cell 1
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins $pin 1
}
set instances {}
set instance_level {}
set instance_flavour {}
set instance_kind {}
set macros 0
array set static {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        if {[get_property $cell is_memory] || [string match fake* $master]} {
            incr macros
            continue
        }
        fail "cell $name ($master) has no known threshold flavour"
    }
    if {![dict exists $cell_area $master]} {
        fail "no LEF size for $master"
    }
    set slash [string first / $name]
    set level 0
    if {$slash >= 0} {
        set level [expr {[lsearch -exact $copies [string range $name 0 $slash-1]] + 1}]
        if {!$level} {
            fail "cell $name lies in no level"
        }
    }

    set outputs 0
    set clocked 0
    set iterator [$cell pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[sta::pin_direction $pin] in {output tristate bidirect}} {
            incr outputs
            incr clocked [sta::is_clock $pin]
        }
    }
    $iterator finish
    if {$outputs && $clocked == $outputs} {
        if {[get_property $cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind tree
        } else {
            set kind clock_other
        }
    } elseif {[dict exists $register_cells $cell]} {
        set kind register
    } else {
        set kind logic
    }
    lappend instances $cell
    lappend instance_level $level
    lappend instance_flavour $flavour
    lappend instance_kind $kind

    # Counts and areas of the top and of the first copy; the copies share one netlist
    if {$level > 1} {
        continue
    }
    set local [expr {$level ? [string range $name $slash+1 end] : $name}]
    set area [dict get $cell_area $master]
    foreach key [list cells cells.$flavour] {
        incr static($level,$key)
    }
    add static($level,area) $area

    # Buffers and inverters by the step that named them: the tree builder
    # (clkbuf_, clkload, delaybuf), the flow's own clock stages in
    # flow/cts.tcl (macro_clock, clock_delay), buffer_ports (input, output),
    # repair_design (load_slew, max_length and the like), setup repair
    # (rebuffer, and remap where it rebuilds logic), hold repair (hold) and
    # the scan stitch. Synthesis numbers its cells (_123_).
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set step synthesis_other
        foreach {candidate pattern} {
            clock_tree      {^(clkbuf_|clkload|delaybuf)}
            clock_flow      {^(macro_clock|clock_delay)}
            ports           {^(input|output)[0-9]+$}
            repair_design   {^(load_slew|max_cap|max_length|max_fanout|fanout|wire)[0-9]+$}
            repair_setup    {^(rebuffer|remap|split|clone)[0-9]+$}
            repair_hold     {^hold[0-9]+$}
            scan            {^scan_out_driver_}
        } {
            if {[regexp $pattern $local]} {
                set step $candidate
                break
            }
        }
        incr static($level,added.$step.count)
        add static($level,added.$step.area) $area
    }
}
set steps {clock_tree clock_flow ports repair_design repair_setup repair_hold scan synthesis_other}
puts [format "power_report: %d standard cells over the engine, %d macros left out" [llength $instances] $macros]

# Taps and fillers, which the netlists leave out, from each level's DEF.
# The DEF's other standard cells must be the netlist's.
proc physical_cells {def level} {
    set stream [open $def r]
    set inside 0
    set logic 0
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            set inside [regexp {^COMPONENTS\s} $line]
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            break
        }
        if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master -> type]} {
            if {![dict exists $::cell_area $master]} {
                fail "no LEF size for $master in $def"
            }
            set type [string tolower $type]
            incr ::static($level,$type)
            add ::static($level,$type.area) [dict get $::cell_area $master]
        } elseif {[string match *_ASAP7_75t_* $master]} {
            incr logic
        }
    }
    close $stream
    if {!$inside} {
        fail "no COMPONENTS section in $def"
    }
    if {$logic != $::static($level,cells)} {
        fail "$def places $logic standard cells, the netlist holds $::static($level,cells)"
    }
}
physical_cells $top_def 0
physical_cells $partition_def 1

# Parasitics, the partition's on each of its copies
read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $partition_spef
}

# Column of one group row of report_power
proc group_power {text group} {
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq $group && [llength $words] == 6
            && [string is double -strict [lindex $words 1]] && [string is double -strict [lindex $words 4]]} {
            return [lrange $words 1 4]
        }
    }
    fail "no $group row in report_power"
}

set components {internal switching leakage}
foreach window {busy idle} {
    if {$window eq "idle"} {
        lappend annotated_counts [read_window idle]
    }

    with_output_to_variable report {report_power -digits 6}
    puts $report
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        set group_table($group) [group_power $report $group]
    }

    # Each standard cell's figures
    array unset sum
    foreach cell $instances level $instance_level flavour $instance_flavour kind $instance_kind {
        lassign [sta::instance_power $cell $scene] internal switching leakage
        foreach component $components {
            add sum($kind,$component) [set $component]
            add sum(level$level,$component) [set $component]
        }
        add sum(level$level,leakage.$flavour) $leakage
    }
    foreach {group kinds} {Clock {tree gate clock_other} Sequential register Combinational logic} {
        foreach component $components column {0 1 2} {
            set mine 0.0
            foreach kind $kinds {
                if {[info exists sum($kind,$component)]} {
                    set mine [expr {$mine + $sum($kind,$component)}]
                }
            }
            set theirs [lindex $group_table($group) $column]
            if {abs($mine - $theirs) > $group_tolerance * max(abs($theirs), 1e-6)} {
                fail [format "%s: %s %s power of the cells is %.6e W, report_power's %s group %.6e W" \
                    $window $group $component $mine $group $theirs]
            }
        }
    }

    # Register clock pins. The registers' other pins are given no activity,
    # with their duty kept, so that what remains of each register's internal
    # power is its clock pin's. The duty, as the timer reports it, has three
    # decimals, and the registers' leakage, which depends on it alone, shows
    # what that rounding costs.
    # Every duty is read before the first is set, since each setting makes
    # the next reading propagate the activities again.
    set quiet {}
    foreach cell $instances kind $instance_kind {
        if {$kind ne "register"} {
            continue
        }
        set iterator [$cell pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![dict exists $register_clock_pins $pin]} {
                lappend quiet $pin [lindex [get_property $pin activity] 1]
            }
        }
        $iterator finish
    }
    foreach {pin duty} $quiet {
        sta::set_power_pin_activity $pin 0.0 $duty
    }
    set register_pins [expr {[llength $quiet] / 2}]
    foreach cell $instances level $instance_level kind $instance_kind {
        if {$kind ne "register"} {
            continue
        }
        lassign [sta::instance_power $cell $scene] internal switching leakage
        add sum(level$level,clock_pins) $internal
        add sum(clock_pins,internal) $internal
        add sum(clock_pins,switching) $switching
        add sum(clock_pins,leakage) $leakage
    }

    # The next window's file does not replace a pin's set activity, so the
    # settings go before it is read.
    foreach {pin duty} $quiet {
        sta::unset_power_pin_activity $pin
    }
    set leakage_shift [expr {100.0 * ($sum(clock_pins,leakage) - $sum(register,leakage)) / $sum(register,leakage)}]
    puts [format "power_report %s register clock pins: %d other register pins at zero activity, clock pins %.4f mW,\
        register switching left %.6f mW, register leakage moved %+.3f%%" $window $register_pins \
        [expr {$sum(clock_pins,internal) * 1e3}] [expr {$sum(clock_pins,switching) * 1e3}] $leakage_shift]
    if {abs($leakage_shift) > 0.5 || $sum(clock_pins,switching) > 1e-3 * $sum(register,switching)} {
        fail "$window: the register pass changed more than the data pins' activity"
    }

    # Engine figures in mW, summed over the cells. report_power's Total row
    # adds up in single precision with the macros' power in its running sum,
    # and fell 0.12 mW (0.2%) short of its own group rows in release 1.1's
    # busy window, so it is printed beside the sum and held to it loosely.
    foreach component $components {
        set clock_part [expr {$sum(tree,$component) + $sum(gate,$component)
            + ([info exists sum(clock_other,$component)] ? $sum(clock_other,$component) : 0.0)}]
        if {$component eq "internal"} {
            set clock_part [expr {$clock_part + $sum(clock_pins,internal)}]
        }
        set all 0.0
        foreach kind {tree gate clock_other register logic} {
            if {[info exists sum($kind,$component)]} {
                set all [expr {$all + $sum($kind,$component)}]
            }
        }
        figure engine.$window.clock.${component}_mw [expr {$clock_part * 1e3}]
        figure engine.$window.rest.${component}_mw [expr {($all - $clock_part) * 1e3}]
        figure engine.$window.${component}_mw [expr {$all * 1e3}]
    }
    foreach part {clock. rest. {}} {
        set total 0.0
        foreach component $components {
            set total [expr {$total + [dict get $figures engine.$window.$part${component}_mw]}]
        }
        figure engine.$window.${part}total_mw $total
    }
    set reported [expr {([lindex $group_table(Total) 3] - [lindex $group_table(Macro) 3] - [lindex $group_table(Pad) 3]) * 1e3}]
    set summed [dict get $figures engine.$window.total_mw]
    figure engine.$window.report_power_mw $reported
    puts [format "power_report %s: standard cells %.4f mW summed over the cells, %.4f mW as report_power's Total less Macro and Pad" \
        $window $summed $reported]
    if {abs($summed - $reported) > 0.005 * $summed} {
        fail [format "%s: the cells' sum %.4f mW and report_power's %.4f mW differ by more than 0.5%%" $window $summed $reported]
    }
    foreach kind {tree gate clock_other} key {clock_tree clock_gates clock_other} {
        set total 0.0
        foreach component $components {
            if {[info exists sum($kind,$component)]} {
                set total [expr {$total + $sum($kind,$component)}]
            }
        }
        figure engine.$window.${key}_mw [expr {$total * 1e3}]
    }
    figure engine.$window.clock_pins_mw [expr {$sum(clock_pins,internal) * 1e3}]

    # Levels: the top's own cells, and the partition as the mean of its copies
    foreach level {cve_top cve_cascade} {
        set indices {1 2 3 4}
        if {$level eq "cve_top"} {
            set indices 0
        }
        set scale [expr {1e3 / [llength $indices]}]
        foreach item {internal switching leakage clock_pins leakage.L leakage.R leakage.SL} {
            set value 0.0
            foreach index $indices {
                if {[info exists sum(level$index,$item)]} {
                    set value [expr {$value + $sum(level$index,$item)}]
                }
            }
            figure $level.$window.[string map {. _} $item]_mw [expr {$value * $scale}]
        }
        figure $level.$window.total_mw [expr {[dict get $figures $level.$window.internal_mw]
            + [dict get $figures $level.$window.switching_mw] + [dict get $figures $level.$window.leakage_mw]}]
    }
    foreach flavour {L R SL} {
        figure engine.$window.leakage_${flavour}_mw [expr {[dict get $figures cve_top.$window.leakage_${flavour}_mw]
            + 4 * [dict get $figures cve_cascade.$window.leakage_${flavour}_mw]}]
    }
}
if {[lindex $annotated_counts 0] != [lindex $annotated_counts 1]} {
    fail "the windows annotate different pin counts ($annotated_counts)"
}
figure engine.idle_ratio_pct [expr {100.0 * [dict get $figures engine.idle.total_mw] / [dict get $figures engine.busy.total_mw]}]

# Counts and areas by level
foreach level {cve_top cve_cascade} index {0 1} {
    foreach key {cells cells.L cells.R cells.SL tapcell filler decap} {
        figure $level.[string map {. _ tapcell taps filler fillers decap decaps} $key] \
            [expr {[info exists static($index,$key)] ? $static($index,$key) : 0}]
    }
    foreach key {area tapcell.area filler.area decap.area} {
        figure $level.[string map {. _ tapcell taps filler fillers decap decaps} $key]_um2 \
            [expr {[info exists static($index,$key)] ? $static($index,$key) : 0.0}]
    }
    foreach flavour {L R SL} {
        figure $level.cells_${flavour}_pct [expr {100.0 * [dict get $figures $level.cells_$flavour] / [dict get $figures $level.cells]}]
    }
    set layout_count 0
    set layout_area 0.0
    foreach step $steps {
        set count [expr {[info exists static($index,added.$step.count)] ? $static($index,added.$step.count) : 0}]
        set area [expr {[info exists static($index,added.$step.area)] ? $static($index,added.$step.area) : 0.0}]
        figure $level.added.$step.count $count
        figure $level.added.$step.area_um2 $area
        if {$step ne "synthesis_other"} {
            incr layout_count $count
            set layout_area [expr {$layout_area + $area}]
        }
    }
    figure $level.added.layout.count $layout_count
    figure $level.added.layout.area_um2 $layout_area
}
foreach key {cells cells_L cells_R cells_SL area_um2 taps taps_area_um2 fillers fillers_area_um2} {
    figure engine.$key [expr {[dict get $figures cve_top.$key] + 4 * [dict get $figures cve_cascade.$key]}]
}
figure engine.cells_SL_pct [expr {100.0 * [dict get $figures engine.cells_SL] / [dict get $figures engine.cells]}]

# Tables
proc mw {key} {
    format %.4f [dict get $::figures $key]
}
puts "\npower_report: engine standard-cell power at TT (mW)"
puts [format "  %-8s %-22s %10s %10s %10s %10s" window part internal switching leakage total]
foreach window {busy idle} {
    foreach part {clock rest {}} label {"clock network" "rest" "all"} {
        set prefix engine.$window.[expr {$part eq "" ? "" : "$part."}]
        puts [format "  %-8s %-22s %10s %10s %10s %10s" $window $label [mw ${prefix}internal_mw] [mw ${prefix}switching_mw] \
            [mw ${prefix}leakage_mw] [mw ${prefix}total_mw]]
    }
    puts [format "  %-8s clock network: tree buffers and inverters %s, clock gates %s, other %s, register clock pins %s" $window \
        [mw engine.$window.clock_tree_mw] [mw engine.$window.clock_gates_mw] \
        [mw engine.$window.clock_other_mw] [mw engine.$window.clock_pins_mw]]
}
puts [format "  idle / busy %.2f%%" [dict get $figures engine.idle_ratio_pct]]
puts [format "  report_power's Total less Macro and Pad: busy %.4f, idle %.4f, idle / busy %.2f%%" \
    [dict get $figures engine.busy.report_power_mw] [dict get $figures engine.idle.report_power_mw] \
    [expr {100.0 * [dict get $figures engine.idle.report_power_mw] / [dict get $figures engine.busy.report_power_mw]}]]

puts "\npower_report: power and leakage by level at TT (mW; the partition is the mean of its four copies)"
puts [format "  %-12s %-6s %10s %10s %10s %10s %10s %10s" level window total "clock pins" leakage "LVT" "RVT" "SLVT"]
foreach level {cve_top cve_cascade engine} {
    foreach window {busy idle} {
        puts [format "  %-12s %-6s %10s %10s %10s %10s %10s %10s" $level $window [mw $level.$window.total_mw] \
            [mw $level.$window.clock_pins_mw] [mw $level.$window.leakage_mw] [mw $level.$window.leakage_L_mw] \
            [mw $level.$window.leakage_R_mw] [mw $level.$window.leakage_SL_mw]]
    }
}

puts "\npower_report: standard cells by level (taps and fillers apart, from the DEF)"
puts [format "  %-12s %8s %8s %8s %8s %7s %11s %6s %9s %8s %10s" level cells LVT RVT SLVT "SLVT %" "area um2" taps "tap um2" fillers "fill um2"]
foreach level {cve_top cve_cascade engine} {
    puts [format "  %-12s %8d %8d %8d %8d %7.2f %11.1f %6d %9.1f %8d %10.1f" $level [dict get $figures $level.cells] \
        [dict get $figures $level.cells_L] [dict get $figures $level.cells_R] [dict get $figures $level.cells_SL] \
        [dict get $figures $level.cells_SL_pct] [dict get $figures $level.area_um2] [dict get $figures $level.taps] \
        [dict get $figures $level.taps_area_um2] [dict get $figures $level.fillers] [dict get $figures $level.fillers_area_um2]]
}

puts "\npower_report: buffers and inverters by the step that named them (count, area um2; layout is every step but synthesis)"
foreach step [list {*}$steps layout] {
    set line [format "  %-16s" $step]
    foreach level {cve_top cve_cascade} {
        append line [format " %-12s %6d %9.2f" $level [dict get $figures $level.added.$step.count] \
            [dict get $figures $level.added.$step.area_um2]]
    }
    puts $line
}

set stream [open $figures_file w]
dict for {key value} $figures {
    puts $stream "$key $value"
}
puts $stream "complete power_report"
close $stream
puts "power_report: figures in $figures_file"
