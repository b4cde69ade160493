# Layout picture of a stage's DEF (FLOW_STAGE), for the open GUI headless

source [file join [file dirname [info script]] common.tcl]

read_lef [platform_file "lef/asap7_tech_1x_*.lef"]
foreach flavour $vt_flavors {
    read_lef [platform_file "lef/asap7sc7p5t_28_${flavour}_1x_*.lef"]
}
foreach master $macro_masters {
    read_lef [platform_file "lef/$master.lef"]
}
foreach view [block_views SS] {
    read_lef [lindex $view 0]
}
set stage $::env(FLOW_STAGE)
read_def [file join $results $stage.def]

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible [expr {$layer in $picture_layers}]
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution $picture_resolution [file join $results $level.png]
