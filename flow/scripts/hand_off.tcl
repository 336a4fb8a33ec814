# Hand-off constraints: the SDC of one mode (HAND_OFF_MODE) as the routed
# block reads it, written to the views folder as LEVEL_MODE.sdc from the
# project's SDC with that mode's case analysis and port budgets, the clocks
# propagated. One session a mode, since constraints only add up in a session.
source $::env(FLOW_DIR)/scripts/kit.tcl

set out $::env(RUN_DIR)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $out/final.odb
if {$::env(LEVEL) eq "mld_top"} {
    read_kit_liberty TT $::env(PARTITION_VIEW_DIR)/mld_port_typical.lib
} else {
    read_kit_liberty TT
}
read_spef $out/final.spef
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
set mode $::env(HAND_OFF_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/$::env(LEVEL)_$mode.sdc
puts "hand_off: wrote $views/$::env(LEVEL)_$mode.sdc"
