#!/usr/bin/env tclsh
# Threshold mix of a placed level: usage check_vt.tcl LEVEL NETLIST_OR_DEF [SLVT_LIMIT_PCT]

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts "check_vt FAIL: usage: check_vt.tcl LEVEL NETLIST_OR_DEF \[SLVT_LIMIT_PCT\]"
    exit 1
}
lassign $argv level path limit
if {$limit eq ""} {
    set limit 35.0
}

proc fail {message} {
    puts "check_vt FAIL $::level: $message"
    exit 1
}

if {![file readable $path]} {
    fail "cannot read $path"
}
set stream [open $path r]
set text [read $stream]
close $stream

# masters of every instance
set masters {}
if {[string match *.def $path]} {
    set start [string first "\nCOMPONENTS " $text]
    set end   [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        fail "no COMPONENTS section in $path"
    }
    set body [string range $text [expr {$start + 1}] [expr {$end - 1}]]
    if {![regexp {^COMPONENTS\s+(\d+)\s*;} $body header declared]} {
        fail "unparsed COMPONENTS header"
    }
    set body [string range $body [string length $header] end]
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            fail "unparsed component: [string range $statement 0 80]"
        }
        lappend masters $master
    }
    if {[llength $masters] != $declared} {
        fail "COMPONENTS declares $declared, found [llength $masters]"
    }
} else {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text " " text
    set modules [regexp -all -inline {\mmodule\s+(\S+?)\s*[(;#]} $text]
    if {[llength $modules] != 2} {
        fail "expected one flat module in $path, found [expr {[llength $modules] / 2}]"
    }
    regsub -all {\mendmodule\M} $text ";" text
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(module|input|output|inout|wire|assign|supply0|supply1|tri)\M} $statement]} {
            continue
        }
        # Escaped names end at white space and may hold any character.
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\s*\[\d+\])?)\s*\(} $statement -> master]} {
            fail "unparsed statement: [string range $statement 0 80]"
        }
        lappend masters $master
    }
}

# count by flavour
array set count {L 0 R 0 SL 0}
set physical 0
set blocks 0
foreach master $masters {
    if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
            incr physical
        } else {
            incr count($flavour)
        }
    } elseif {[string match -nocase *asap7* $master]} {
        fail "cell $master has no known threshold flavour"
    } else {
        incr blocks
    }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
    fail "no standard cell in $path"
}

# Taps and fill carry no logic, so they stay out of the share; macros and
# partitions are not cells of this level.
foreach flavour {L R SL} {
    set share($flavour) [expr {100.0 * $count($flavour) / $cells}]
}
puts [format "check_vt %s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (%d taps and fill, %d macros and partitions left out)" \
    $level $cells $share(L) $share(R) $share(SL) $physical $blocks]
if {$share(SL) > $limit} {
    fail [format "SLVT %.1f%% of %d cells, above %.1f%%" $share(SL) $cells $limit]
}
