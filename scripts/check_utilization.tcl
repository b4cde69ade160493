# Core utilization of one level at one stage: cells, taps and macros over the core

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# The partition's 62% counts the scan-swapped cells and the macros, so it is
# held at the scan stage, ahead of placement's buffers and repair, to one
# point. Taps are reported apart. The top holds the partitions as macros,
# so its figures are reported only.
set targets {
    cve_cascade {3_scan {0.62 0.01}}
    cve_top     {}
}
set stage $::env(FLOW_STAGE)

read_libraries
read_db [file join $results $stage.odb]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_utilization FAIL $level $stage: no design in the database"
    exit 1
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
    puts "check_utilization FAIL $level $stage: empty core"
    exit 1
}

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells  0
set taps   0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set tap_area [expr {$tap_area + $area}]
        incr taps
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0} {
    puts "check_utilization FAIL $level $stage: no standard cell"
    exit 1
}

set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check_utilization %s %s %.1f%%: %d cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2, core %.2f x %.2f um" \
    $level $stage [expr {100.0 * $utilization}] $cells $cell_area $taps $tap_area $macros $macro_area \
    [microns [$core dx]] [microns [$core dy]]]

if {[dict exists $targets $level $stage]} {
    lassign [dict get $targets $level $stage] goal tolerance
    if {abs($utilization - $goal) > $tolerance + 1e-9} {
        puts [format "check_utilization FAIL %s %s: %.1f%%, outside %.0f%% +- %.0f" \
            $level $stage [expr {100.0 * $utilization}] [expr {100.0 * $goal}] [expr {100.0 * $tolerance}]]
        exit 1
    }
}
