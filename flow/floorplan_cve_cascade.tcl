# Partition floorplan: outline, depth macros, pins on the east edge, taps

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level

# outline
set macros [instances_of_master $depth_macro_master]
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set cell_area  [cell_area_after_scan]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set core_area  [expr {($cell_area + $macro_area) / $utilization}]

# The top is 1.5 (2h + c) wide and holds two partitions of width area/h,
# two channels and the column, so 3h^2 - (column + c/2) h - 2 area = 0.
set reach  [expr {$top_column_width + $top_channel / 2.0}]
set height [expr {($reach + sqrt($reach * $reach + 24.0 * $core_area)) / 6.0}]
set height [snap_up $height [expr {2 * $row_height}]]
set width  [snap_down [expr {$core_area / $height}] 0.432]
puts [format "Outline solved for %.0f%%: %.3f x %.3f um" [expr {100 * $utilization}] $width $height]
lassign $outline width height
puts [format "Outline %.3f x %.3f um: cells %.1f um2, macros %.1f um2, utilization %.3f" \
    $width $height $cell_area $macro_area [expr {($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

# depth macros
# The name gives the slice and buffer, or the macro number (A is 0 to 5, B
# is 6 to 11). Slices 0 to 2 go along the north edge, 3 to 5 along the
# south edge, from west to east.
set slices [expr {[llength $macros] / 2}]
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set fields [regexp -inline $depth_macro_regexp $name]
    if {[llength $fields] == 3} {
        lassign $fields -> slice buffer
    } elseif {[llength $fields] == 2} {
        set number [lindex $fields 1]
        set slice  [expr {$number % $slices}]
        set buffer [expr {$number < $slices ? "a" : "b"}]
    } else {
        error "depth macro $name does not match $depth_macro_regexp"
    }
    set key $slice,[string tolower $buffer]
    if {[info exists depth_macro($key)]} {
        error "depth macros [$depth_macro($key) getName] and $name both hold slice $slice of buffer $buffer"
    }
    set depth_macro($key) $inst
}

# Both pin edges of a pair fall on the global router's grid: a gcell that
# a pin edge cuts keeps only a sliver of the channel's tracks for the
# pins, and the route stayed one track over there. The channel is a whole
# number of gcells, and each pair starts where its A macro's pin edge
# meets the grid.
set channel [snap_up $pair_channel $route_grid]
set pair_width [expr {2 * $macro_width + $channel}]
set pair_pitch [snap_up $pair_width $route_grid]
set first_edge [snap_up $macro_width $route_grid]
for {set slice 0} {$slice < $slices} {incr slice} {
    set x [expr {$first_edge - $macro_width + ($slice % $pairs_per_row) * $pair_pitch}]
    if {$slice < $pairs_per_row} {
        set y [expr {$height - $macro_height}]
    } else {
        set y $macro_edge_clear
    }
    place_macro -macro_name [$depth_macro($slice,a) getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$depth_macro($slice,b) getName] \
        -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
    add_keepout $inst $macro_halo
}

# pins
# North of the clock the commands and configuration come in; south of it,
# toward the die centre in every placement, fetches go out, records come in
# and tiles leave.
set middle [expr {$height / 2.0}]
set north  [ports_in_order $pins_north_of_clk]
set south  [ports_in_order $pins_south_of_clk]
place_pin_row [list $clock_port] [lindex $pin_layers 0] $middle $middle $width 0 -1
place_pin_row [lreverse $north] $pin_layers [expr {$middle + 0.5}] [expr {$height - $pin_edge_margin}] $width 0 -1
place_pin_row $south $pin_layers [expr {$middle - 0.5}] $pin_edge_margin $width 0 -1

set placed [expr {[llength $north] + [llength $south] + 1}]
set ports  [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
    error "pin order covers $placed of $ports ports"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
