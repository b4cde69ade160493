# DEF and power-pin netlist written again from a finished database, so that
# the hand-off can show that the database is the layout the sign-off judged

set database $::env(HANDOFF_DATABASE)
set folder $::env(HANDOFF_CHECK)
file mkdir $folder

read_db $database
write_def [file join $folder database.def]
write_verilog -include_pwr_gnd [file join $folder database.pg.v]
