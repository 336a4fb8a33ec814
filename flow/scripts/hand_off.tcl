# Hand-off constraints: the SDC of one mode (HAND_OFF_MODE) at one corner
# (HAND_OFF_CORNER), as the routed block reads it, written to the views
# folder as LEVEL_MODE_CORNER.sdc with that mode's case analysis and port
# budgets and that corner's SRAM derates, the clocks propagated. One session
# a file, since constraints only add up in a session.
source $::env(FLOW_DIR)/scripts/kit.tcl

set out $::env(RUN_DIR)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $out/final.odb

set corner $::env(HAND_OFF_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
if {$::env(LEVEL) eq "mld_top"} {
    read_kit_liberty $corner $::env(PARTITION_VIEW_DIR)/mld_port_$role.lib
} else {
    read_kit_liberty $corner
}
read_spef $out/final.spef

set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
set mode $::env(HAND_OFF_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set name $views/$::env(LEVEL)_${mode}_$corner.sdc
write_sdc -no_timestamp $name
puts "hand_off: wrote $name"
