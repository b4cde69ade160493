#!/usr/bin/env tclsh
# Broken case of the scan check: a copy of a netlist in which flop 500
# of the chain on scan_in[2] and flop 300 of the chain on scan_in[5] have
# their scan inputs exchanged, so both chains change length.
# usage: check_scan_bad.tcl CHAINS NETLIST_IN NETLIST_OUT

lassign $argv chains_file netlist_in netlist_out

set stream [open $chains_file r]
set port ""
set position 0
foreach line [split [read $stream] \n] {
    if {[regexp {^chain \d+ clock \S+ scan_in\[(\d+)\]} $line -> port]} {
        set position 0
    } elseif {[regexp {^  (\S+) [01]$} $line -> name]} {
        set flop($port,$position) $name
        incr position
    }
}
close $stream

set stream [open $netlist_in r]
set text [read $stream]
close $stream

# span of the SI connection of one flop instance
proc si_span {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    if {$start < 0} {
        error "no instance $name"
    }
    set end [string first ";" $text $start]
    set statement [string range $text $start $end]
    if {![regexp -indices {\.SI\(([^)]*)\)} $statement -> net]} {
        error "no SI pin on $name"
    }
    list [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}]
}

set first  [si_span $text $flop(2,500)]
set second [si_span $text $flop(5,300)]
set first_net  [string range $text {*}$first]
set second_net [string range $text {*}$second]
if {[lindex $first 0] > [lindex $second 0]} {
    set text [string replace $text {*}$first $second_net]
    set text [string replace $text {*}$second $first_net]
} else {
    set text [string replace $text {*}$second $first_net]
    set text [string replace $text {*}$first $second_net]
}

set stream [open $netlist_out w]
puts -nonewline $stream $text
close $stream
puts "check_scan_bad: $flop(2,500) now shifts from $second_net, $flop(5,300) from $first_net"
