# Copy of the partition netlist with the root clock gate held open (ENA tied high)
lassign $argv source target

set stream [open $source r]
set text [read $stream]
close $stream

set pattern {(\\u_cg_root\.u_icg\s+\(\s*\.ENA\()[^)]*\)}
set count [regsub -all $pattern $text {\11'b1)} text]
if {$count != 1} {
    puts stderr "idle_power_bad: found $count enables of u_cg_root.u_icg in $source, expected 1"
    exit 1
}

set stream [open $target w]
puts -nonewline $stream $text
close $stream
