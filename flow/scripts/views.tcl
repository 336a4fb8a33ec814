# Partition views for the top: a timing model at one corner and the LEF abstract
source $::env(FLOW_DIR)/scripts/kit.tcl

set out $::env(RUN_DIR)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $out/final.odb

# One corner in this session: with several loaded, a view can take another
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_ROLE) $role
# The top's partitions are read at the same corner from their own views.
if {$::env(LEVEL) eq "mld_top"} {
    read_kit_liberty $corner $::env(PARTITION_VIEW_DIR)/mld_port_$role.lib
} else {
    read_kit_liberty $corner
}
read_spef $out/final.spef

# The clock port gets no driving cell here, since the model would count
# it into every arc and the top drives the pin with its own tree.
set ::clock_tree_built 1
set ::writing_timing_view 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
write_timing_model -library_name $::env(LEVEL)_$role -cell_name $::env(LEVEL) $views/$::env(LEVEL)_$role.lib

# Insertion delay of the partition's registers, for the top's tree
set channel [open $views/$::env(LEVEL)_$role.latency w]
puts $channel [format "%.1f" [mean_clock_arrival core_clk]]
close $channel
