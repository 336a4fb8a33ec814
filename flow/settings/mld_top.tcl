# Top level: eight partitions, the crossbar and the APB slave

# Synthesis
set blackboxes {mld_port}
# Each crossbar column and each half of the configuration bus is a module of
# its own in the netlist, placed by the floorplan under its partitions.
set kept_modules {mld_xbar_stage* mld_cfg_stage*}

# Scan: chain 4 for core_clk flops, chain 5 for apb_clk flops
set scan_chains {4 5}
set scan_chain_clocks {4 core_clk 5 apb_clk}

# Floorplan
# Eight partitions in one row, each under its host port, above a strip of
# top logic along the south edge.
set channel_width 10.0
set east_west_margin 12.0
set north_margin 4.0
set strip_height 50.0
# Heights step by 2.16 um, a whole number of rows and of M4 tracks, so east
# and west pins keep their offsets from the north edge in both revisions.
set height_pitch 2.16
# Rows and straps stop short of the die edge, clear of the pins. The north
# margin keeps one row only, so its rows have room for a pair of M8 straps.
set core_margin 1.08
set north_core_margin 0.27
set macro_halo 1.0
# Signals of the top route on M2 to M7 in both revisions; M8 and M9 carry
# the power grid only (requirements, physical design). Revision B's strip is
# 5.9 um lower than A's (the partitions lose 13.5 um of the block's 19.4), so
# each column offers about 120 fewer M4 and 90 fewer M6 tracks to the four
# chains of 326 bits that cross it (see the global route adjustments below).
set routing_layers M2-M7
set clock_layers M4-M7
# Regions of the strip: a south band for the port registers, configuration
# stages and the logic of no region (about 11,000 cells, 2,200 um2 at the
# placement density), and above it one region per partition column for its
# crossbar stage. A port register (about 330 flops, a gate and buffers) and
# a configuration stage each take a region of the band this wide.
set south_band_height 14.0
set port_register_width 60.0
set config_stage_width 60.0

# Pins: host ports over their partitions, fabric ports at 1/8, 3/8, 5/8 and
# 7/8 of the south edge, APB and scan on the west, LD and error on the east.
set vertical_pin_layer M5
set horizontal_pin_layer M4
set fabric_pins {fab_req_valid fab_req_beat fab_req_src fab_req_hdr fab_req_data fab_credit_return}
set south_pins {core_rst_n core_clk}
set west_pins {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr scan_en test_mode scan_in scan_out}
set east_pins {ld_reset err_valid err_tag err_ld err_cause}
set side_pin_offset 6.0

# Power grid: rails, M5 straps at the partitions' pitch, then M8 and M9 straps.
# Stacked vias through M6 and M7 join the M5 straps, the partitions' own M5
# straps included, to M8. The M8 pitch is a target that pdn.tcl fits to the
# outline.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set strap_spacing 0.4
set m8_width 0.8
set m8_pitch 10.0
set m9_width 1.6
set m9_pitch 5.0
# Cut pitches that keep pdngen's V6 and V8 arrays within the deck's spacing
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# M6 may be at most 0.64 um tall (M6.W.2). Stacks onto the partitions put
# each V5 and V6 cut on an M6 landing of its own, and the top's own stacks
# keep to 8 cuts (0.6 um), which also leaves the strip's M6 tracks to the
# crossbar chains.
set m6_cut_pitch 0.1
set strip_stack_rows 8

# Placement
# At 0.45 the timing-driven placer's buffers were left across the whole die
# (a two-pin chain link of 84 um ran out to the east margin and back), and
# repair then added 41,928 wire buffers, so the top keeps 0.6.
set place_density 0.60

# Hold margins of the repair at the tree, global route and ECO stages (ps)
set hold_margins {cts 8 grt 5 eco 3}

# Clock tree
# With register clusters of at most 50 um and macro clusters of at most
# 20 um, the tree on the first pass's placement took 188 buffers instead of
# 498 and 2,938 hold buffers instead of 3,135. The partitions' clock pins
# are left out of the builder's tree; cts.tcl gives them a tree of their own.
# The tree builder's own buffers every 80 um: repeaters that repair adds to
# a long branch after the tree is balanced put the east-edge LD reset
# registers 166 ps behind the mean at FF (three wire buffers).
set cts_options {-macro_clustering_max_diameter 20 -sink_clustering_max_diameter 50 -distance_between_buffers 80}

# Global route
# The incremental route inside setup repair stopped the second pass with
# GRT-0228 (an edge's usage read 65535 against a limit of 3,300, an
# underflow), so the top is repaired on the first route's parasitics and
# routed again in full afterwards.
set grt_reroute_after_timing_repair 1
# Tracks held back from global route, per layer. With every track offered,
# the chain crossbar's global route had no overflow and its detailed route
# left 80,757 markers after the first pass, most of them shorts and
# end-of-line spacing on M2 to M4 in the strip (run top-trial). Holding back
# a fifth of M4 to M7 as well overflowed by 2,602 horizontal edges in
# columns 2 to 5 after ten extra iterations (run top-a-s7b), where four
# chains of 326 bits cross the strip, so only the pin-access layers keep
# tracks back.
# B's strip has 11% fewer horizontal tracks than A's. With 45% of M2 held
# back, B's global route on M2 to M7 cleared its overflow only after long
# detours (41 extra iterations and 1 h 42 min in run top-b-4, more than 80
# minutes again on the tree of top-b-8); with 30% it needs 18 iterations and
# about 20 minutes (run top-b-10), so B offers 15% more of M2.
set grt_layer_adjustments [dict get {a {M2 0.45 M3 0.15} b {M2 0.30 M3 0.15}} $::env(REV)]
