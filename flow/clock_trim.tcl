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

proc trim_clock {} {
    set block [ord::get_db_block]
    lassign $::eco_port_window floor ceiling
    set margin $::eco_clock_margin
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

    # common delay
    # The insertion ceiling keeps eco_late_allowance more room than the
    # window, since the sign-off's extraction puts the latest sink later
    # than the flow's. Where the room closes, the port registers are aimed
    # at its middle.
    lassign [arrival_range $port_pins] port_earliest port_mean port_latest
    set pin_latest [lindex [arrival_range $partition_pins] 2]
    set lowest [expr {$floor + $margin + $port_mean - $port_earliest}]
    set highest [expr {min($ceiling - $margin - ($port_latest - $port_mean),
        $ceiling - $margin - $::eco_late_allowance - ($latest - $port_mean),
        $port_mean + $::eco_partition_pin_limit - $margin - $pin_latest)}]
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
    dict set figures port_room [list $lowest $highest]
    dict set figures port_target $port_target
    dict set figures stages [lmap inst $stages { [$inst getMaster] getName }]
    dict set figures top_after [arrival_range $sinks]
    dict set figures ports_after [arrival_range $port_pins]
    dict set figures pins_after [arrival_range $partition_pins]
    puts [format "Common delay: port registers' room %.1f to %.1f ps, aimed at %.1f ps, stages %s" \
        $lowest $highest $port_target [join [dict get $figures stages] " "]]
    return $figures
}

