# Cell counts of a netlist: total, flops, buffers, by threshold flavour, and area (um2)
# sta -no_init -exit scripts/cell_counts.tcl, with NETLIST, TOP and LIBS in the environment

foreach lib $env(LIBS) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)

set total 0
set flops 0
set buffers 0
set macros 0
set area 0.0
array set flavour {L 0 R 0 SL 0}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set lib_cell [get_lib_cells -quiet */$master]
    if {![llength $lib_cell]} {
        continue
    }
    # SRAMs and hardened partitions count apart from the standard cells
    if {![regexp {_ASAP7_75t_} $master]} {
        incr macros
        continue
    }
    incr total
    set area [expr {$area + [get_property $lib_cell area]}]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        incr flops
    }
    if {[regexp {^(BUF|HB)} $master]} {
        incr buffers
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        incr flavour($suffix)
    }
}

puts [format "%-12s %8d" cells $total]
puts [format "%-12s %8d" flops $flops]
puts [format "%-12s %8d" buffers $buffers]
puts [format "%-12s %8d" macros $macros]
foreach suffix {L R SL} name {LVT RVT SLVT} {
    puts [format "%-12s %8d %5.1f%%" $name $flavour($suffix) [expr {100.0 * $flavour($suffix) / max(1, $total)}]]
}
puts [format "%-12s %10.1f" area_um2 $area]
