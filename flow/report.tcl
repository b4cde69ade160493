# Stage report, sourced at the end of placement

estimate_parasitics -placement
set report_file [file join $results 4_place.rpt]
source [file join $flow_dir .. scripts report_placed.tcl]
