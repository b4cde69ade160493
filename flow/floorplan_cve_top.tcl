# Top floorplan: die from the partition's outline, partitions at the
# corners, parameter-buffer banks in the column, pins, taps

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level

# outline
set partition [[ord::get_db] findMaster $partition_master]
set partition_width  [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set height [expr {2 * $partition_height + $partition_channel}]
set width  [snap_up [expr {$aspect * $height}] 0.432]
set column_west [expr {$partition_width + $partition_channel}]
set column_east [expr {$width - $partition_width - $partition_channel}]
set column_width [expr {$column_east - $column_west}]
puts [format "Outline %.3f x %.3f um, partitions %.3f x %.3f um, column %.3f um" \
    $width $height $partition_width $partition_height $column_width]
if {$column_width < $column_min_width} {
    error "the column is $column_width um wide, under $column_min_width"
}

set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

# partitions
# They stand in the die's margin, outside the core, so they are placed by
# hand. Each moves inward by less than a track until its M4 pins lie on the
# top's M4 tracks, which for MX and R180 counts from its top edge.
lassign [track_pattern M4 0] pin_pitch pin_offset
dict for {name corner} $partition_corners {
    lassign $corner place orientation
    set inst [find_instance $name]
    if {[[$inst getMaster] getName] ne $partition_master} {
        error "no partition $name"
    }
    set x [expr {[string index $place 1] eq "W" ? 0.0 : $width - $partition_width}]
    set y [expr {[string index $place 0] eq "S" ? 0.0 : $height - $partition_height}]
    set mirrored [expr {$orientation in {MX R180}}]
    set reference [expr {$mirrored ? $y + $partition_height - 2 * $pin_offset : $y}]
    set shift [expr {$reference - [snap_down $reference $pin_pitch]}]
    if {[string index $place 0] eq "S"} {
        set shift [expr {$shift > 1e-6 ? $pin_pitch - $shift : 0.0}]
    } else {
        set shift [expr {-$shift}]
    }
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu [expr {$y + $shift}]]
    $inst setPlacementStatus FIRM
    add_keepout $inst $partition_halo
}
if {[llength [instances_of_master $partition_master]] != [dict size $partition_corners]} {
    error "the netlist holds partitions that have no corner"
}

# parameter-buffer banks
# The lower half of a bank is placed MY on the west and the upper half R0
# on the east, pins facing across the bank channel. The rows are centred
# in the column, the banks bank_gap apart.
set macros [instances_of_master $bank_macro_master]
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $bank_macro_regexp $name -> bank half]} {
        error "bank macro $name does not match $bank_macro_regexp"
    }
    if {[info exists bank_macro($bank,$half)]} {
        error "bank macros [$bank_macro($bank,$half) getName] and $name both hold half $half of bank $bank"
    }
    set bank_macro($bank,$half) $inst
}
# The pin edges and the band's edges fall on the global router's grid, so
# that no gcell at a pin edge keeps only a sliver of its tracks.
set channel    [snap_up $bank_channel $route_grid]
set bank_width [expr {2 * $macro_width + $channel}]
set bank_pitch [snap_up [expr {$bank_width + $bank_gap}] $route_grid]
set row_west [expr {($column_west + $column_east - $banks_per_row * $bank_pitch + $bank_pitch - $bank_width) / 2.0}]
set row_west [expr {[snap_up [expr {$row_west + $macro_width}] $route_grid] - $macro_width}]
set centre_y [expr {$height / 2.0}]
set banks    [expr {[llength $macros] / 2}]
for {set bank 0} {$bank < $banks} {incr bank} {
    set x [expr {$row_west + ($bank % $banks_per_row) * $bank_pitch}]
    if {$bank < $banks_per_row} {
        set y [snap_up [expr {$centre_y + $centre_band / 2.0}] $route_grid]
    } else {
        set y [expr {[snap_down [expr {$centre_y - $centre_band / 2.0}] $route_grid] - $macro_height}]
    }
    place_macro -macro_name [$bank_macro($bank,[lindex $bank_halves 0]) getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$bank_macro($bank,[lindex $bank_halves 1]) getName] \
        -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
    add_keepout $inst $macro_halo
}

# pins
# Triangles west of the clock and reset at the column centre, commands east
# of them; drain and scan on the south edge; APB in the channel between the
# NW and SW partitions.
set centre_x [expr {$width / 2.0}]
set pitch [lindex [track_pattern [lindex $vertical_pin_layers 0] 1] 0]
place_pin_row [list $clock_port $reset_port] [lindex $vertical_pin_layers 0] \
    [expr {$centre_x - 2 * $pitch}] [expr {$centre_x + 2 * $pitch}] $height 1 -1
place_pin_row [lreverse [ports_in_order $north_west_pins]] $vertical_pin_layers \
    [expr {$centre_x - 0.5}] [expr {$column_west + $pin_edge_margin}] $height 1 -1
place_pin_row [ports_in_order $north_east_pins] $vertical_pin_layers \
    [expr {$centre_x + 0.5}] [expr {$column_east - $pin_edge_margin}] $height 1 -1
place_pin_row [ports_in_order $south_pins] $vertical_pin_layers \
    [expr {$column_west + $pin_edge_margin}] [expr {$column_east - $pin_edge_margin}] 0.0 1 1
place_pin_row [ports_in_order $west_pins] $horizontal_pin_layers \
    [expr {$partition_height + $pin_edge_margin}] \
    [expr {$partition_height + $partition_channel - $pin_edge_margin}] 0.0 0 1

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
    error "pin order covers $placed of $ports ports"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

save_stage 1_floorplan
