# Kit and flow settings shared by both levels

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Threshold voltages, planned one first
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set slvt_share_limit 0.28

# Liberty and LEF by corner
proc kit_liberty {corner} {
    global lib_dir vt_tags vt_names
    set files {}
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        # The kit also holds a newer SIMPLE RVT FF file; we keep the release
        # that every other group and corner comes from.
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set sram_masters {fakeregfile_128x64 fakeregfile_64x64}
set sram_lefs {}
set sram_libs {}
foreach name $sram_masters {
    lappend sram_lefs $platform/lef/$name.lef
    lappend sram_libs $lib_dir/$name.lib
}

# Synthesis
# Every flop must map to DFFHQN, the only flop with a scan twin (SDFH).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set clock_period 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_L
set height_scales {a 1.00 b 0.91}
set height_scale [dict get $height_scales $::env(REV)]

# Placement
set tie_separation 5.0
