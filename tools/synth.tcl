# gatesyn script for one level, at the slow corner; settings come from the environment (tools.mk)

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# Libraries: cells first, since the first sets the units, then macros and partition views
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)

# A higher price on the leakiest twin of each cell holds the SLVT share down
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# Sources
set options [list -top $top]
foreach dir $env(SYNTH_INCLUDE) {
    lappend options -include $dir
}
foreach box $env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$env(SYNTH_RTL)

# Registers as written, never inverted, so that the sign-off's RTL check and eqcheck pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Constraints, read after linking
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay, the always-enabled ones included (the wrapper names its cell u_icg)
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "kept clock gates: [llength $gates]"

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max > $out/slack.txt
write_netlist $out/$top.v
