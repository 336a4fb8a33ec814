# Partition views for the top: a timing model at one corner and the LEF abstract
source $::env(FLOW_DIR)/scripts/kit.tcl

set out $::env(RUN_DIR)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $out/place.odb

# One corner in this session: with several loaded, a view can take another
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_ROLE) $role
read_kit_liberty $corner
source $platform/setRC.tcl
set ::writing_timing_view 1
read_sdc $::env(SDC)

# The tree is not built yet, so the view keeps the clock ideal inside the
# partition, as the partition's own placement timing does: clock wires
# without resistance or capacitance and clock gates without delay. Every
# arc then counts from the clock pin, as the top's ideal clock expects.
set_wire_rc -clock -resistance 1e-9 -capacitance 1e-9
estimate_parasitics -placement
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "name == CLK"] \
        -to [get_pins -of_objects $gate -filter "name == GCLK"] 0
}

if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
write_timing_model -library_name $::env(LEVEL)_$role -cell_name $::env(LEVEL) $views/$::env(LEVEL)_$role.lib
