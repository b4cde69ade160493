# Power of every instance at TT on one window's activity, as JSON (OpenSTA)

foreach name {POWER_TOP_NETLIST POWER_TOP_SPEF POWER_CASCADE_NETLIST POWER_CASCADE_SPEF POWER_SDC
              POWER_LIBERTY POWER_SCOPE POWER_SAIF POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "instance_power FAIL: $name is not set"
        exit 1
    }
}

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_CASCADE_NETLIST)
link_design cve_top
read_spef $::env(POWER_TOP_SPEF)
foreach cascade [get_cells -filter "ref_name == cve_cascade" *] {
    read_spef -path [get_name $cascade] $::env(POWER_CASCADE_SPEF)
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# The SAIF must be one whose escapes idle_power.tcl has taken out (*.names.saif).
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells -hierarchical *] -format json -digits 9 > $::env(POWER_OUT)
