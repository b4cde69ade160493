# Broken case of the ECO stage, given as FLOW_HOOKS: its setup repair puts
# every cell of the worst path on RVT, which costs slack and keeps every
# wire. ECO_CASE_HOOKS names the router's own hooks, or is empty for the
# plain commands.
if {$::env(ECO_CASE_HOOKS) ne ""} {
    source $::env(ECO_CASE_HOOKS)
}

proc repair_setup {margin} {
    set path [[lindex [find_timing_paths -path_delay max] 0] path]
    set slowed 0
    foreach pin [$path pins] {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R slower]} {
            replace_cell $inst [lindex [get_lib_cells */$slower] 0]
            incr slowed
        }
    }
    puts "eco_loss: $slowed cells of the worst path put on RVT"
}
