# Broken copy of a level's last database for the flow gate: the power pin
# of one cell taken off VDD, and one macro turned from R0 to R90

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]

read_libraries
read_db $::env(GATE_DATABASE)
set block [ord::get_db_block]

proc clean {name} {
    string map {\\ ""} $name
}

# supply pin of the first logic cell by name
set cell [lindex [lsort -index 0 [lmap inst [logic_instances] { list [$inst getName] $inst }]] 0 1]
set pin ""
foreach iterm [$cell getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        set pin "[clean [$cell getName]]/[[$iterm getMTerm] getName]"
        break
    }
}
if {$pin eq ""} {
    error "[clean [$cell getName]] has no power pin"
}

# first R0 macro by name
set macro ""
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        lappend named [list [$inst getName] $inst]
    }
}
if {[llength $named]} {
    set macro [lindex [lsort -index 0 $named] 0 1]
}
if {$macro eq ""} {
    error "no macro in R0"
}
# A fixed instance keeps its orientation, so it is freed for the turn.
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus $status

write_db $::env(GATE_BROKEN)
puts "broken supply $pin"
puts "broken macro [clean [$macro getName]]"
