# Release 1.1 on the finished top of release 1.0: each partition's stat_busy
# pin gets a two-flop synchronizer on pclk, and STATUS bits 7:4 read them.
# Every cell of release 1.0 keeps its master and place; the new cells take
# the room of fill cells, and only the nets whose pins change are routed.

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir late_stages.tcl]

set started [clock seconds]
set start_results $::env(ECO_START)
set block_name $::env(ECO_TOP)

read_corner_libraries
read_db [file join $start_results 7_final.odb]
set ::clock_tree_built 1
read_timing $::env(FLOW_SDC)
read_extraction [file join $start_results 7_final.spef]
set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

proc instance {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name in the release 1.0 layout"
    }
    return $found
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New cells are placed at a point and legalized later.
set created {}
proc add_cell {master_name name point connections} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setOrient R0
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend ::created $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# The signal behind a port: an input port's net and the buffers that pass it
# on one to one, up to the first net with other loads
proc input_signal {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [pin_net $inst Y]
    }
}

# Instance names and pins of every signal net, for the change report
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set found [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            lappend found [$iterm getName]
        }
        dict set pins [$net getName] [lsort $found]
    }
    return $pins
}

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# new registers
# The synchronizer flops take the names that resynthesis of the patched
# RTL gives them, since equivalence pairs registers by name. Every register
# of that netlist but these eight is in the layout already.
set stream [open $::env(ECO_SYNTH_NETLIST) r]
set netlist [read $stream]
close $stream
set new_registers {}
foreach {match name} [regexp -all -inline {\n\s*DFF\w+\s+\\?(\S+)\s+\(} $netlist] {
    if {[$block findInst $name] eq "NULL"} {
        lappend new_registers $name
    }
}
set stages {}
foreach name $new_registers {
    if {![regexp {^u_apb_regs\.g_busy_sync\[(\d)\]\.u_busy_sync\.stage([12])\$} $name -> cascade stage]} {
        error "resynthesis has a new register $name that this ECO does not place"
    }
    # The database keeps the brackets of a netlist name escaped, as for
    # every register of release 1.0.
    dict set stages $cascade $stage [string map {[ \\[ ] \\]} $name]
}
if {[llength $new_registers] != 8 || [dict size $stages] != 4} {
    error "expected eight new synchronizer flops in the resynthesized netlist, found [llength $new_registers]: $new_registers"
}
puts "ECO: new registers from resynthesis: [join $new_registers { }]"

set places_before [cell_places]
set pins_before [net_pins]
set worst_before [dict create setup [worst_slack -max] hold [worst_slack -min]]

# Fill cells give their room to the new cells, and the finished stage
# fills the rows again.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "ECO: $fillers fill cells taken out"

global_route -start_incremental

# anchors in the release 1.0 layout
# The new flops join the pclk scan chain between the configuration
# request's synchronizer and the flop after it, on the same clock leaf and
# scan enable, so the links carry no skew. The reset synchronizer's
# inverted output gives the core reset in pclk.
set chain_before [instance $eco_chain_after]
set chain_next [instance $eco_chain_before]
set clock_net [pin_net $chain_before CLK]
set scan_enable [pin_net $chain_before SE]
if {[pin_net $chain_next CLK] ne $clock_net} {
    error "$eco_chain_after and $eco_chain_before are on different clock leaves"
}
set scan_feed [pin_net $chain_before QN]
if {[pin_net $chain_next SI] ne $scan_feed} {
    error "$eco_chain_before does not follow $eco_chain_after on its chain"
}
set reset_low [pin_net [instance $eco_core_reset_pclk] QN]
set sync_point [location $chain_before]

# read path anchors: the driver of each STATUS bit's read data port
set read_drivers {}
foreach cascade {0 1 2 3} {
    set port "apb_rdata\[[expr {4 + $cascade}]\]"
    set drivers [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { $iterm getInst } else continue
    }]
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
        error "$port is not driven by one buffer"
    }
    dict set read_drivers $cascade [lindex $drivers 0]
}
lassign [location [dict get $read_drivers 0]] read_x read_y
set read_point [list $read_x $read_y]

# address decode
# STATUS is read when apb_addr is 0x004 and apb_write is low; the select
# is built low-active from the input ports.
set address {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    dict set address $bit [input_signal "apb_addr\[$bit\]"]
}
set write [input_signal apb_write]
set high_any [add_net status_select_high]
set middle_any [add_net status_select_middle]
set low_any [add_net status_select_low]
set others_zero [add_net status_select_zero]
set status_select_n [add_net status_select_n]
add_cell OR4x1_ASAP7_75t_L status_select_high_gate $read_point [dict create \
    A [dict get $address 11] B [dict get $address 10] C [dict get $address 9] D [dict get $address 8] Y $high_any]
add_cell OR4x1_ASAP7_75t_L status_select_middle_gate $read_point [dict create \
    A [dict get $address 7] B [dict get $address 6] C [dict get $address 5] D [dict get $address 4] Y $middle_any]
add_cell OR4x1_ASAP7_75t_L status_select_low_gate $read_point [dict create \
    A [dict get $address 3] B [dict get $address 1] C [dict get $address 0] D $write Y $low_any]
add_cell NOR3x1_ASAP7_75t_L status_select_zero_gate $read_point [dict create \
    A $high_any B $middle_any C $low_any Y $others_zero]
add_cell NAND2x1_ASAP7_75t_L status_select_gate $read_point [dict create \
    A [dict get $address 2] B $others_zero Y $status_select_n]

# core reset in pclk, high-active input of the first stages
set reset_high [add_net cascade_busy_reset]
add_cell INVx1_ASAP7_75t_L cascade_busy_reset_gate $sync_point [dict create A $reset_low Y $reset_high]

# synchronizers and read terms
# Stage 1 takes stat_busy and stage 2 stage 1, each cleared by the core
# reset; the flops keep only QN. Each read term is ORed in ahead of the
# port's output buffer.
set chain_order {}
set previous_scan $scan_feed
foreach cascade {0 1 2 3} {
    set partition [instance u_cascade$cascade]
    set pin [$partition findITerm stat_busy]
    set pin_net [$pin getNet]
    if {$pin_net eq "NULL"} {
        set pin_net [add_net cascade_busy_pin_$cascade]
        $pin connect $pin_net
    }

    # A buffer beside the pin drives the long wire to the first stage, so
    # that the partition's output sees only a short net: its view adds 3.3 ps
    # per fF, and the repair stage would buffer a long net into a block.
    set pin_box [$pin getBBox]
    set block_box [$partition getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMax] >= [$block_box xMax]} {
        set pin_point [list [expr {[$block_box xMax] + [dbu 0.5]}] $pin_y]
    } else {
        set pin_point [list [expr {[$block_box xMin] - [dbu 1.5]}] $pin_y]
    }
    set busy [add_net cascade_busy_$cascade]
    add_cell BUFx6f_ASAP7_75t_L cascade_busy_pin_buffer_$cascade $pin_point [dict create A $pin_net Y $busy]
    set first_d [add_net cascade_busy_first_d_$cascade]
    set first_qn [add_net cascade_busy_first_qn_$cascade]
    set second_d [add_net cascade_busy_second_d_$cascade]
    set second_qn [add_net cascade_busy_second_qn_$cascade]
    set term [add_net cascade_busy_read_$cascade]
    set merged [add_net cascade_busy_merged_$cascade]

    add_cell AND2x2_ASAP7_75t_L cascade_busy_first_gate_$cascade $sync_point [dict create \
        A $busy B $reset_high Y $first_d]
    set first [add_cell SDFHx1_ASAP7_75t_L [dict get $stages $cascade 1] $sync_point [dict create \
        CLK $clock_net D $first_d SE $scan_enable SI $previous_scan QN $first_qn]]
    add_cell NOR2x1_ASAP7_75t_L cascade_busy_second_gate_$cascade $sync_point [dict create \
        A $first_qn B $reset_low Y $second_d]
    set second [add_cell SDFHx1_ASAP7_75t_L [dict get $stages $cascade 2] $sync_point [dict create \
        CLK $clock_net D $second_d SE $scan_enable SI $first_qn QN $second_qn]]
    set previous_scan $second_qn
    lappend chain_order [dict get $stages $cascade 1] [dict get $stages $cascade 2]

    set driver [dict get $read_drivers $cascade]
    set read_data [pin_net $driver A]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $merged
    add_cell NOR2x1_ASAP7_75t_L cascade_busy_read_gate_$cascade $read_point [dict create \
        A $second_qn B $status_select_n Y $term]
    add_cell OR2x2_ASAP7_75t_L cascade_busy_merge_gate_$cascade $read_point [dict create \
        A $read_data B $term Y $merged]
}
[$chain_next findITerm SI] disconnect
[$chain_next findITerm SI] connect $previous_scan
puts "ECO: [llength $created] cells added"

# placement of the new cells
# Every other cell is locked, so that only the new ones move.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $created && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed
set repinned {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend repinned $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "ECO: [llength $repinned] nets to route: [join $repinned { }]"

# incremental route
global_route -end_incremental
set drc_report [file join $results 6_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set antenna_violations [check_antennas -report_file [file join $results 6_route_antenna.rpt]]
set wiring_faults [check_wires]

# extraction at both corners
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 6_route.spef]
read_extraction [file join $results 6_route.spef]
save_stage 6_route

# scan chains with the new flops
# They follow the request synchronizer on its chain. Eight flops, each
# inverting, keep the polarity of every later flop as it was.
set stream [open [file join $start_results 4_place.chains] r]
set chain_lines [split [string trimright [read $stream]] \n]
close $stream
set clean_after [string map {\\ ""} $eco_chain_after]
set written {}
set inserted 0
foreach line $chain_lines {
    if {[regexp {^(chain \d+ clock \S+ scan_in\[\d+\] scan_out\[\d+\] length )(\d+)$} $line -> head length]} {
        set header_index [llength $written]
        lappend written $line
        continue
    }
    lappend written $line
    if {[regexp {^  (\S+) ([01])$} $line -> name polarity] && $name eq $clean_after} {
        foreach flop $chain_order {
            set polarity [expr {1 - $polarity}]
            lappend written "  [string map {\\ ""} $flop] $polarity"
        }
        lset written $header_index [regsub {length \d+$} [lindex $written $header_index] \
            "length [expr {[regexp -inline {\d+$} [lindex $written $header_index]] + [llength $chain_order]}]"]
        set inserted 1
    }
}
if {!$inserted} {
    error "$eco_chain_after is on no chain of [file join $start_results 4_place.chains]"
}
set stream [open [file join $results $block_name.chains] w]
puts $stream [join $written \n]
close $stream

# changes
set places_after [cell_places]
set added {}
set moved {}
set resized {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        lappend added "$name [lindex $place 0]"
    } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
        lappend resized $name
    } elseif {[dict get $places_before $name] ne $place} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $places_before] {
    if {[dict exists $places_after $name]} continue
    set name
}]
set violations [regexp -all {violation type} [read [set stream [open $drc_report r]]]]
close $stream

set lines {}
lappend lines [format "eco_cells_added   %d" [llength $added]]
lappend lines [format "eco_cells_moved   %d" [llength $moved]]
lappend lines [format "eco_cells_resized %d" [llength $resized]]
lappend lines [format "eco_cells_removed %d" [llength $removed]]
lappend lines [format "eco_fill_removed  %d" $fillers]
lappend lines [format "eco_nets_routed   %d" [llength $repinned]]
lappend lines [format "route_violations  %d" $violations]
lappend lines [format "antenna_violations %d" $antenna_violations]
lappend lines [format "wiring_faults     %s" $wiring_faults]
foreach corner {SS FF} {
    lappend lines [format "setup_%s_ps       %.2f" $corner [worst_slack -max -scene $corner]]
    lappend lines [format "hold_%s_ps        %.2f" $corner [worst_slack -min -scene $corner]]
}
lappend lines [format "setup_before_ps   %.2f" [dict get $worst_before setup]]
lappend lines [format "hold_before_ps    %.2f" [dict get $worst_before hold]]
lappend lines [format "eco_seconds       %d" [expr {[clock seconds] - $started}]]
puts [join $lines \n]

set stream [open [file join $results 6_route_changes.rpt] w]
puts $stream [join $lines \n]
foreach {heading entries} [list added $added moved $moved resized $resized removed $removed "nets routed" $repinned] {
    puts $stream "# [llength $entries] $heading"
    if {[llength $entries]} {
        puts $stream [join $entries \n]
    }
}
close $stream

# the new crossings, from each partition pin to its first stage
foreach cascade {0 1 2 3} {
    report_checks -path_delay max -scenes SS -through [get_pins u_cascade$cascade/stat_busy] -digits 1
}
report_checks -path_delay max -scenes SS -to [get_ports {apb_rdata[4] apb_rdata[5] apb_rdata[6] apb_rdata[7]}] -digits 1
report_check_types -max_slew -max_capacitance -violators
