# Scan flop swap: every mapped flop becomes its scan twin, SE on scan_en

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $results 2_pdn.odb]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The scan flops have only QN. A flop with Q gets an inverter behind its
# twin, so the netlist keeps its function.
proc swap_flop {inst scan_master inverter} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        if {[dict exists $nets $pin]} {
            [$twin findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$twin findITerm SE] connect $::scan_enable
    if {[dict exists $nets Q]} {
        set inverted [odb::dbNet_create $block ${name}_qn]
        [$twin findITerm QN] connect $inverted
        set buffer [odb::dbInst_create $block $inverter ${name}_q]
        [$buffer findITerm A] connect $inverted
        [$buffer findITerm Y] connect [dict get $nets Q]
    }
}

set swapped 0
array set left_out {}
foreach inst [logic_instances] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set master_name [$master getName]
    regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} $master_name -> base flavour
    if {![dict exists $scan_flop_map $base]
        || [regexp $scan_exclude_regexp [string map {\\ ""} [$inst getName]]]} {
        incr left_out($master_name)
        continue
    }
    set scan_master [[ord::get_db] findMaster "[dict get $scan_flop_map $base]_$flavour"]
    swap_flop $inst $scan_master [[ord::get_db] findMaster "INVx1_$flavour"]
    incr swapped
}

global_connect
puts "Scan swap: $swapped flops swapped"
foreach master_name [lsort [array names left_out]] {
    puts "Scan swap: $left_out($master_name) $master_name left out"
}

save_stage 3_scan
