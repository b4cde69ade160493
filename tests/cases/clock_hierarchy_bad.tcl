# Broken copy of the top's netlist for the clock check: a chain of buffers
# between the tree and one partition's clock pin.
# Usage: tclsh clock_hierarchy_bad.tcl NETLIST INSTANCE STAGES OUT

lassign $argv netlist instance stages out
set buffer BUFx2_ASAP7_75t_R

set stream [open $netlist r]
set text [read $stream]
close $stream

# the instance's clock connection
set start [string first " $instance (" $text]
if {$start < 0} {
    error "$instance is not in $netlist"
}
set end [string first ");" $text $start]
set block [string range $text $start $end]
if {![regexp -indices {\.clk\(([^)]+)\)} $block -> found]} {
    error "$instance has no clk connection"
}
set net [string trim [string range $block {*}$found]]
set first [expr {$start + [lindex $found 0]}]
set last [expr {$start + [lindex $found 1]}]
set text [string replace $text $first $last "late_clk_$stages"]

# the chain, ahead of the top's endmodule
set chain {}
set from $net
for {set stage 1} {$stage <= $stages} {incr stage} {
    append chain "  wire late_clk_$stage;\n"
    append chain "  $buffer late_clk_buffer_$stage (.A($from ), .Y(late_clk_$stage));\n"
    set from late_clk_$stage
}
set tail [string last "endmodule" $text]
set text [string replace $text $tail $tail+8 "${chain}endmodule"]

set stream [open $out w]
puts -nonewline $stream $text
close $stream
puts "late clock $instance/clk behind $stages buffers from $net"
