# Setup slack of every endpoint of one level at SS, functional mode, in bins (OpenROAD)

proc fail {message} {
    puts "slack_histogram FAIL: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
    return $path
}

set level [need SLACK_LEVEL]
set bin_ps [need SLACK_BIN_PS]
set open_ps [need SLACK_OPEN_PS]
set work [need SLACK_WORK]
file mkdir $work
set figures_file [file join $work slack-$level.figures]
file delete $figures_file

# Layout as the sign-off reads it: the database, each macro and partition
# by its Liberty view, and the extraction read again after the SDC, whose
# port budgets ask for clock arrivals before them.
suppress_message STA 1212
foreach library [need SLACK_LIBERTY] {
    read_liberty [need_file $library]
}
read_db [need_file [need SLACK_ODB]]
set spef [need_file [need SLACK_SPEF]]
read_spef $spef
set ::clock_tree_built 1
source [need_file [need SLACK_SDC]]
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation}
puts [string trim $annotation]

# Worst slack of each endpoint over all its paths
set worst [worst_slack -max]
set bins {}
set constrained 0
set unconstrained 0
set least ""
set walked {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr unconstrained
        continue
    }
    incr constrained
    dict set walked [get_full_name $pin] $slack
    if {$least eq "" || $slack < $least} {
        set least $slack
    }
    if {$slack < 0.0} {
        set bin lt0
    } elseif {$slack >= $open_ps} {
        set bin ge$open_ps
    } else {
        set low [expr {int(floor($slack / $bin_ps)) * $bin_ps}]
        set bin ${low}_[expr {$low + $bin_ps}]
    }
    dict incr bins $bin
}
if {!$constrained} {
    fail "$level has no constrained endpoint"
}
if {abs($least - $worst) > 0.01} {
    fail [format "the endpoints' least slack %.2f ps is not the worst slack %.2f ps" $least $worst]
}

# The path search over every group, an endpoint once in each group that
# ends there, must give each endpoint the same worst slack
set searched {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $searched $pin] || $slack < [dict get $searched $pin]} {
        dict set searched $pin $slack
    }
}
if {[dict size $searched] != $constrained} {
    fail "the path search ends at [dict size $searched] endpoints, the endpoint walk found $constrained"
}
dict for {pin slack} $searched {
    if {![dict exists $walked $pin] || abs([dict get $walked $pin] - $slack) > 0.01} {
        fail "$pin: the path search gives [format %.2f $slack] ps, the endpoint walk [expr {[dict exists $walked $pin] ? [dict get $walked $pin] : "nothing"}]"
    }
}

set labels [list lt0]
for {set low 0} {$low < $open_ps} {incr low $bin_ps} {
    lappend labels ${low}_[expr {$low + $bin_ps}]
}
lappend labels ge$open_ps

puts [format "slack_histogram %s: setup at SS, functional mode: worst %.2f ps over %d endpoints (%d unconstrained)" \
    $level $worst $constrained $unconstrained]
puts [format "  %-12s %8s %8s" "slack (ps)" endpoints cumulative]
set stream [open $figures_file w]
puts $stream "$level.slack.wns_ps $worst"
puts $stream "$level.slack.endpoints $constrained"
puts $stream "$level.slack.unconstrained $unconstrained"
set cumulative 0
foreach label $labels {
    set count [expr {[dict exists $bins $label] ? [dict get $bins $label] : 0}]
    incr cumulative $count
    set text [string map {lt0 "below 0" _ " to "} $label]
    if {[string match ge* $label]} {
        set text "$open_ps and over"
    }
    puts [format "  %-12s %8d %8d" $text $count $cumulative]
    puts $stream "$level.slack.bin_$label $count"
}
puts $stream "complete slack_histogram $level"
close $stream
puts "slack_histogram: figures in $figures_file"
