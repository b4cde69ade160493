#!/usr/bin/env tclsh
# Chain list of a finished netlist, from the stitch's list and the netlist
# usage: scan_chains.tcl LEVEL STITCH_CHAINS NETLIST OUT

if {[llength $argv] != 4} {
    puts "scan_chains FAIL: usage: scan_chains.tcl LEVEL STITCH_CHAINS NETLIST OUT"
    exit 1
}
lassign $argv level stitch_file netlist out

proc fail {message} {
    puts "scan_chains FAIL $::level: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

# instances of the level's module
set text [read_file $netlist]
set start [string first "module $level " $text]
if {$start < 0} {
    set start [string first "module $level(" $text]
}
if {$start < 0} {
    fail "$netlist holds no module $level"
}
set end [string first "endmodule" $text $start]
if {$end < 0} {
    fail "$netlist: module $level has no end"
}
set cells {}
foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} \
        [string range $text $start $end]] {
    dict set cells [string trimleft $name \\] $cell
}
if {![dict size $cells]} {
    fail "$netlist: no instance in module $level"
}

# Every scan flop of the kit shifts out on QN, so each one inverts. A flop
# that is gone or is no longer a scan flop breaks the list.
set lines [list "# Written by scripts/scan_chains.tcl from $stitch_file and $netlist"]
set chains 0
set flops 0
set polarity 0
foreach line [split [read_file $stitch_file] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    if {[regexp {^chain \d+ clock \S+ scan_in\[\d+\] scan_out\[\d+\] length \d+$} $line]} {
        lappend lines $line
        set polarity 0
        incr chains
    } elseif {$chains && [regexp {^  (\S+) [01]$} $line -> name]} {
        if {![dict exists $cells $name]} {
            fail "$name of the stitch's list is not in $netlist"
        }
        set cell [dict get $cells $name]
        if {![regexp {^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$} $cell]} {
            fail "$name is a $cell in $netlist, not a scan flop"
        }
        lappend lines "  $name $polarity"
        set polarity [expr {1 - $polarity}]
        incr flops
    } else {
        fail "$stitch_file: unparsed line: $line"
    }
}
if {!$chains} {
    fail "$stitch_file: no chain"
}

set stream [open $out w]
puts $stream [join $lines \n]
close $stream
puts "scan_chains $level: $chains chains, $flops flops found as scan flops in $netlist"
