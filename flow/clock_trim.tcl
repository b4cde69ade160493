# Clock trim on the routed tree, shared by the ECO stage and the recovery
# stage: the top's own buffers towards eco_top_target, then the common
# delay's stages, which bring the port registers into eco_port_window
# under the insertion ceiling and the partition pins' limit

# Midpoint between the earliest and the latest arrival at pins
proc middle_arrival {pins} {
    set times [lmap pin $pins { late_clock_arrival $pin }]
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc arrival_range {pins} {
    set times [lmap pin $pins { late_clock_arrival $pin }]
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]
}

# Register and memory clock pins of the level's own clock tree
proc own_clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock $::clock_port -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 ni [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            lappend sinks $pin
        }
    }
    foreach master $::macro_masters {
        foreach inst [instances_of_master $master] {
            foreach pin $::macro_clock_pins {
                lappend sinks [get_pins [$inst getName]/$pin]
            }
        }
    }
    return $sinks
}

# Pin of the latest arrival among pins
proc latest_pin {pins} {
    set found ""
    foreach pin $pins {
        set time [late_clock_arrival $pin]
        if {$found eq "" || $time > $latest} {
            set found $pin
            set latest $time
        }
    }
    return $found
}

# Midpoint of a buffer's sample, or far from any target where the cell
# takes the latest sink beside it later, once that sink is past the target
# by the tolerance. A larger cell loads the net that the buffer shares
# with its siblings, and every branch of that net comes later.
proc guarded_middle {pins} {
    set times [lmap pin [concat $pins $::trim_beside] { late_clock_arrival $pin }]
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest > $::trim_latest + 0.05 && $latest > $::trim_target + $::clock_trim_tolerance} {
        return 1e6
    }
    middle_arrival $pins
}

# Each clock buffer that feeds no partition pin, top level first, takes the
# cell that brings the midpoint of its sinks' sample closest to target,
# unless that cell takes the latest sink on its input net later (see
# guarded_middle). That net's other branches are watched through the
# latest pin of each one's sample.
proc trim_clock_tree {tree target} {
    set samples {}
    foreach entry $tree {
        dict set samples [[lindex $entry 0] getName] [lindex $entry 1]
    }
    set resized 0
    foreach entry $tree {
        lassign $entry inst pins partition
        if {$partition || ![llength $pins] || [$inst isDoNotTouch]
            || abs([middle_arrival $pins] - $target) < $::clock_trim_tolerance} {
            continue
        }
        set ::trim_beside {}
        set pending [net_loads [[$inst findITerm A] getNet]]
        while {[llength $pending]} {
            set load [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set beside [$load getInst]
            if {$beside eq $inst || [is_partition $beside]} {
                continue
            }
            if {[dict exists $samples [$beside getName]]} {
                set sample [dict get $samples [$beside getName]]
                if {[llength $sample]} {
                    lappend ::trim_beside [latest_pin $sample]
                }
            } elseif {[$beside findITerm GCLK] ne "NULL"} {
                lappend pending {*}[net_loads [[$beside findITerm GCLK] getNet]]
            } elseif {[$beside findITerm Y] eq "NULL"} {
                lappend ::trim_beside [get_pins [$beside getName]/[[$load getMTerm] getName]]
            }
        }
        set ::trim_target $target
        set ::trim_latest [tcl::mathfunc::max {*}[lmap pin [concat $pins $::trim_beside] { late_clock_arrival $pin }]]
        set before [[$inst getMaster] getName]
        closest_cell $inst $pins $target guarded_middle
        if {[[$inst getMaster] getName] ne $before} {
            incr resized
        }
    }
    return $resized
}

# clock trim on the routed tree
# Routing leaves the top's tree faster and wider than the placement
# estimate that the tree stage evened out, and the port registers miss
# their window. Their window is set here on the extraction in two steps.
# The top's own buffers are trimmed first, to eco_top_target, since the
# common delay also moves the partitions' pins, which stand close to their
# limit. The midpoint of each sample is trimmed, not its mean, because the
# late tail of the crossbar's gated branch sets the ceiling. The stages of
# the common delay are then resized to bring the port registers' mean to
# the middle of the room that their spread leaves. The stages are held
# against other edits and freed only for their own resize.
proc partition_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_partition $inst]} {
            lappend pins [get_pins [$inst getName]/$::clock_port]
        }
    }
    return $pins
}

# Earliest, mean and latest arrival at the top's own sinks, the port
# registers and the partitions' clock pins, one line
proc clock_window_line {} {
    set line ""
    foreach {label pins} [list sinks [own_clock_sinks] ports [port_register_pins $::port_register_ports] \
            partition_pins [partition_clock_pins]] {
        append line [format "%s %.1f / %.1f / %.1f ps  " $label {*}[arrival_range $pins]]
    }
    string trimright $line
}

# The window as the flow holds it on its own extraction: {earliest port
# register, latest sink or port register, latest partition clock pin}. The
# sign-off's extraction reads clock arrivals a few picoseconds apart from
# the flow's, in either direction, so the port registers' floor keeps
# eco_early_allowance above the window's and the ceilings keep
# eco_late_allowance under the window's and the partition pins' limits.
proc held_window {} {
    lassign $::eco_port_window floor ceiling
    list [expr {$floor + $::eco_early_allowance}] [expr {$ceiling - $::eco_late_allowance}] \
        [expr {$::eco_partition_pin_limit - $::eco_late_allowance}]
}

# What misses the held window now, one line each; none where it holds
proc window_misses {} {
    lassign [held_window] early late pin_limit
    lassign [arrival_range [port_register_pins $::port_register_ports]] port_earliest - port_latest
    set latest [lindex [arrival_range [own_clock_sinks]] 2]
    set pin_latest [lindex [arrival_range [partition_clock_pins]] 2]
    set misses {}
    if {$port_earliest < $early} {
        lappend misses [format "earliest port register %.1f ps, under %.1f ps" $port_earliest $early]
    }
    if {max($port_latest, $latest) > $late} {
        lappend misses [format "latest sink %.1f ps, over %.1f ps" [expr {max($port_latest, $latest)}] $late]
    }
    if {$pin_latest > $pin_limit} {
        lappend misses [format "latest partition clock pin %.1f ps, over %.1f ps" $pin_latest $pin_limit]
    }
    return $misses
}

# Each port register's clock buffers of the level's own tree, from the
# register up to the first held buffer or one that also feeds a partition
# pin, as {pin {buffer ...}} with the nearest buffer first. Clock gates
# are passed through.
proc port_register_buffers {tree port_pins} {
    set block [ord::get_db_block]
    set own {}
    foreach entry $tree {
        lassign $entry inst pins partition
        if {!$partition && ![$inst isDoNotTouch]} {
            dict set own [$inst getName] $inst
        }
    }
    set chains {}
    foreach pin $port_pins {
        set chain {}
        set net [[$block findITerm [get_full_name $pin]] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[$inst findITerm GCLK] ne "NULL"} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[dict exists $own [$inst getName]]} {
                lappend chain $inst
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        lappend chains [list $pin $chain]
    }
    return $chains
}

# Port registers whose clock arrives before level are brought up to it by
# their leaf buffers, and where those fall short by the buffers above the
# leaves: each takes the clock buffer that brings the earliest port
# register below it to level or the least above it, while no pin of its
# sample, nor a port register below it, is later than ceiling (or than it
# stood, where it stood later). A buffer higher up would move sinks that
# its sample does not show. Returns the buffers resized.
proc lift_port_registers {level ceiling} {
    set block [ord::get_db_block]
    set tree [clock_tree_below [[$block findBTerm $::clock_port] getNet]]
    set samples [dict create]
    foreach entry $tree {
        dict set samples [[lindex $entry 0] getName] [lindex $entry 1]
    }
    set below [dict create]
    set depth [dict create]
    set early 0
    foreach entry [port_register_buffers $tree [port_register_pins $::port_register_ports]] {
        lassign $entry pin chain
        if {[late_clock_arrival $pin] < $level} {
            incr early
        }
        foreach inst [lrange $chain 0 1] distance {0 1} {
            if {$inst ne ""} {
                dict lappend below [$inst getName] $pin
                dict set depth [$inst getName] $distance
            }
        }
    }
    if {!$early} {
        return 0
    }
    set resized 0
    foreach name [lsort -command [list compare_depth $depth] [dict keys $below]] {
        set pins [dict get $below $name]
        set watched [concat $pins [dict get $samples $name]]
        set times [lmap pin $pins { late_clock_arrival $pin }]
        if {[tcl::mathfunc::min {*}$times] >= $level} {
            continue
        }
        set inst [$block findInst $name]
        set cell [get_cells $name]
        set before [[$inst getMaster] getName]
        set bound [expr {max($ceiling, [tcl::mathfunc::max {*}[lmap pin $watched { late_clock_arrival $pin }]])}]
        set best $before
        set best_key ""
        foreach master [lsort -unique [concat $::clock_buffers $before]] {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            set earliest [tcl::mathfunc::min {*}[lmap pin $pins { late_clock_arrival $pin }]]
            set latest [tcl::mathfunc::max {*}[lmap pin $watched { late_clock_arrival $pin }]]
            if {$latest > $bound && $master ne $before} {
                continue
            }
            # reaching level comes first, then the least lift past it, or
            # short of it the most
            set key [expr {$earliest >= $level ? $earliest - $level : 1e3 + $level - $earliest}]
            if {$best_key eq "" || $key < $best_key} {
                set best $master
                set best_key $key
            }
        }
        replace_cell $cell [lindex [get_lib_cells */$best] 0]
        if {$best ne $before} {
            incr resized
            lappend ::clock_lifted $name
        }
    }
    return $resized
}

proc compare_depth {depth a b} {
    expr {[dict get $depth $a] - [dict get $depth $b]}
}

# The stages of the common delay take the cells that bring the port
# registers' mean to the middle of the room that the held window leaves
# them, with eco_clock_margin inside each bound.
proc aim_common_delay {} {
    set block [ord::get_db_block]
    lassign [held_window] early late pin_limit
    set margin $::eco_clock_margin
    set port_pins [port_register_pins $::port_register_ports]
    lassign [arrival_range $port_pins] port_earliest port_mean port_latest
    set latest [lindex [arrival_range [own_clock_sinks]] 2]
    set pin_latest [lindex [arrival_range [partition_clock_pins]] 2]
    set lowest [expr {$early + $margin + $port_mean - $port_earliest}]
    set highest [expr {min($late - $margin - ($port_latest - $port_mean),
        $late - $margin - ($latest - $port_mean),
        $port_mean + $pin_limit - $margin - $pin_latest)}]
    set port_target [expr {($lowest + $highest) / 2.0}]
    set stages {}
    foreach inst [$block getInsts] {
        if {[string match clock_delay* [$inst getName]]} {
            lappend stages $inst
        }
    }
    set sample [spaced $port_pins 96]
    foreach inst $stages {
        $inst setDoNotTouch 0
        closest_cell $inst $sample $port_target mean_arrival $::eco_delay_buffers
        $inst setDoNotTouch 1
    }
    puts [format "Common delay: port registers' room %.1f to %.1f ps, aimed at %.1f ps, stages %s" \
        $lowest $highest $port_target [join [lmap inst $stages { [$inst getMaster] getName }] " "]]
    list $lowest $highest $port_target [lmap inst $stages { [$inst getMaster] getName }]
}

proc trim_clock {} {
    set block [ord::get_db_block]
    set tree [clock_tree_below [[$block findBTerm $::clock_port] getNet]]
    set sinks [own_clock_sinks]
    set port_pins [port_register_pins $::port_register_ports]
    set partition_pins [partition_clock_pins]
    set figures [dict create top_before [arrival_range $sinks] ports_before [arrival_range $port_pins] \
        pins_before [arrival_range $partition_pins]]

    set target $::eco_top_target
    set resized [trim_clock_tree $tree $target]
    lassign [arrival_range $sinks] earliest mean latest
    puts [format "Clock trim to %.1f ps: %d buffers resized, top sinks %.1f / %.1f / %.1f ps" \
        $target $resized $earliest $mean $latest]
    dict set figures top_target $target
    dict set figures trimmed $resized

    # common delay and lift
    # The common delay moves every sink of the level. Where the port
    # registers reach from too early to too late for the room that the
    # held window leaves, it aims them at the room's middle, and the
    # earliest are then lifted by their own buffers to the window's floor
    # with its margin, under its ceiling with the margin, and the common
    # delay aimed again, for up to recover_clock_turns turns.
    lassign [held_window] early late
    set level [expr {$early + $::eco_clock_margin}]
    set ceiling [expr {$late - $::eco_clock_margin}]
    set ::clock_lifted {}
    set lifted 0
    for {set turn 1} {$turn <= $::recover_clock_turns} {incr turn} {
        lassign [aim_common_delay] lowest highest port_target stages
        set count [lift_port_registers $level $ceiling]
        puts [format "Clock lift to %.1f ps under %.1f ps, turn %d: %d buffers resized, %s" \
            $level $ceiling $turn $count [clock_window_line]]
        incr lifted $count
        if {!$count} {
            break
        }
    }
    dict set figures port_room [list $lowest $highest]
    dict set figures port_target $port_target
    dict set figures stages $stages
    dict set figures lifted $lifted
    dict set figures top_after [arrival_range $sinks]
    dict set figures ports_after [arrival_range $port_pins]
    dict set figures pins_after [arrival_range $partition_pins]
    return $figures
}

