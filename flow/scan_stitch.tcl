# Scan stitch by location, sourced by the placement stage after the first
# global placement. Writes the chain list beside the database.

set block [ord::get_db_block]

proc clean_name {object} {
    string map {\\ ""} [$object getName]
}

proc is_sync_first_stage {inst} {
    regexp $::sync_first_stage_regexp [clean_name $inst]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
        lappend scan_flops $inst
        set free($inst) 1
    }
}
set groups {}
set grouped {}
foreach clock [all_clocks] {
    set members {}
    foreach register [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $register]]
        if {[info exists free($inst)]} {
            unset free($inst)
            lappend members $inst
            lappend grouped $inst
        }
    }
    if {[llength $members]} {
        dict set groups [get_name $clock] $members
    }
}
if {[llength $grouped] != [llength $scan_flops]} {
    error "[expr {[llength $scan_flops] - [llength $grouped]}] scan flops have no clock"
}

# chains for each clock, in proportion to its flops
set total [llength $scan_flops]
if {$total > $scan_chains * $scan_max_length} {
    error "$total scan flops need more than $scan_chains chains of $scan_max_length"
}
set shares {}
set given 0
dict for {clock members} $groups {
    set share [expr {max(1, int(round($scan_chains * [llength $members] / double($total))))}]
    dict set shares $clock $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$scan_chains - $given}]

# Each chain takes a band of rows. It runs west along the lower half of its
# band and back east along the upper half, so both ends lie on the east side.
set chains {}
dict for {clock members} $groups {
    set count [dict get $shares $clock]
    set keyed [lmap inst $members { list {*}[centre $inst] $inst }]
    set keyed [lsort -integer -index 1 $keyed]
    set size  [expr {int(ceil([llength $keyed] / double($count)))}]
    if {$size > $scan_max_length} {
        error "clock $clock needs chains of $size flops"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set band  [lrange $keyed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half  [expr {[llength $band] / 2}]
        set lower [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 0 [lrange $band $half end]]
        set order [lmap entry [concat $lower $upper] { lindex $entry 2 }]

        # A synchronizer's first stage never ends a chain.
        set last [expr {[llength $order] - 1}]
        for {set i $last} {$i >= 0 && [is_sync_first_stage [lindex $order $i]]} {incr i -1} {}
        if {$i < 0} {
            error "chain of clock $clock holds only synchronizer first stages"
        }
        if {$i != $last} {
            set keep  [lindex $order $i]
            set order [lreplace $order $i $i]
            lappend order $keep
        }
        lappend chains [list $clock $order]
    }
}

# stitch
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The net a signal comes from, behind any buffers that placement added
proc source_net {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }
    return $net
}

# The tie cell that held a scan output low in the netlist goes, with any
# buffers behind it; a shared tie net keeps its other loads and the port
# gets a net of its own.
proc free_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 > 1} {
        $bterm disconnect
        set net [odb::dbNet_create $block "[string map {[ _ ] _} $name]_chain"]
        $bterm connect $net
        return $net
    }
    set driver [net_driver $net]
    while {$driver ne "NULL"} {
        set inst  [$driver getInst]
        set input [expr {[is_buffer $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        if {$input eq "NULL" || [llength [$input getITerms]] + [llength [$input getBTerms]] > 1} {
            break
        }
        set driver [net_driver $input]
        odb::dbNet_destroy $input
    }
    return $net
}

set chain_file [open [file join $results 4_place.chains] w]
set chain_index 0
foreach entry $chains {
    lassign $entry clock order
    set port [expr {$scan_port_offset + $chain_index}]
    set previous [port_net "scan_in\[$port\]"]
    set polarity 0
    set listing {}
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[clean_name $inst]_scan"]
            $qn connect $previous
        }
        lappend listing "[clean_name $inst] $polarity"
        set polarity [expr {1 - $polarity}]
    }

    # Each scan flop inverts, so an odd chain ends on an inverter and every
    # chain passes its input through uninverted.
    set last [lindex $order end]
    set flavour [lindex [regexp -inline {_ASAP7_75t_\w+$} [[$last getMaster] getName]] 0]
    set driver_master [expr {[llength $order] % 2 ? "INVx2$flavour" : "BUFx2$flavour"}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] "scan_out_driver_$port"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect [free_output "scan_out\[$port\]"]
    $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $driver setPlacementStatus PLACED

    puts $chain_file "chain $chain_index clock $clock scan_in\[$port\] scan_out\[$port\] length [llength $order]"
    foreach line $listing {
        puts $chain_file "  $line"
    }
    puts "Scan stitch: chain $chain_index on port $port, clock $clock, [llength $order] flops"
    incr chain_index
}
close $chain_file

# Each partition's chains pass straight to their own top ports, cascade c
# on bits 8c to 8c+7.
if {[info exists partition_corners]} {
    set cascade 0
    foreach name [dict keys $partition_corners] {
        set inst [find_instance $name]
        for {set bit 0} {$bit < $block_scan_chains} {incr bit} {
            set port [expr {$block_scan_chains * $cascade + $bit}]
            foreach {direction block_pin top_port} [list in scan_in\[$bit\] scan_in\[$port\] out scan_out\[$bit\] scan_out\[$port\]] {
                set iterm [$inst findITerm $block_pin]
                set net   [port_net $top_port]
                if {$direction eq "in" && [source_net [$iterm getNet]] eq $net} {
                    continue
                }
                if {$direction eq "out" && [source_net $net] eq [$iterm getNet]} {
                    continue
                }
                if {$direction eq "out"} {
                    set net [free_output $top_port]
                }
                $iterm disconnect
                $iterm connect $net
                puts "Scan stitch: $name/$block_pin joined to $top_port"
            }
        }
        incr cascade
    }
}
