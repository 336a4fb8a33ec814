# Power grid
source $::env(FLOW_DIR)/scripts/kit.tcl

set out $::env(RUN_DIR)
read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$::env(LEVEL) eq "mld_port"} {
    # Rails and M5 straps; the straps are the partition's supply pins
    define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
    add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers [list M2 $strap_layer]

    # SRAM supply pins are M4 bars under the straps
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid sram -layers [list M4 $strap_layer]
} else {
    # One pair of M8 straps lies over the rows of the north margin, whose M5
    # straps the partitions cut off from every other M8 strap.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set partition_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
        }
    }
    set margin_centre [expr {(($partition_top + [$core yMax]) / 2.0 - [$core yMin]) / $dbu + $macro_halo / 2}]
    set m8_offset [expr {fmod($margin_centre - $m8_width - $strap_spacing / 2, $m8_pitch)}]

    # Rails, M5 straps, then M8 and M9 straps over the whole top
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
    add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $strap_spacing \
        -pitch $m8_pitch -offset $m8_offset
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $strap_spacing \
        -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

    # Partitions: stacked vias from the M8 straps onto their M5 straps
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mld_port \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7
}

pdngen
write_db $out/pdn.odb
