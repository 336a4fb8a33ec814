# mld_top constraints (ps, fF)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]

# core_clk and apb_clk
set core_period [dict get {func 1000 shift 10000} $mode]
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Sign-off holds both by mode, low in func and high in shift. The flow's
# sessions (role "both") leave them free, because a clock gate whose test
# enable is held high passes no clock edge in OpenSTA, and shift paths then
# get no hold repair.
if {$role ne "both"} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]
} else {
    # Both change only around shift, at 10 ns, so the flow gives them what
    # shift mode leaves inside the block (60% of 10 ns), as in the partition.
    set_max_delay 6000 -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
# A timing view is written without a driver on the clock ports, because
# write_timing_model would fold that driver into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {!([info exists ::writing_timing_view] && $::writing_timing_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# A partition's view gives one clock-to-output delay for both early and
# late timing. At FF the view of u_port6's xb_data[148] reads 181.5 ps from
# the clock pin where flat timing reads 164.5 ps, so the top's hold checks
# from the partitions read 17 ps better than flat (run own-checks-a3: flat
# hold -18.7 ps at FF into column 6's delay registers, where the views gave
# +1.3 ps). The flow's own sessions therefore take the partitions' delays
# 10% shorter on early paths, so that hold repair covers that gap; sign-off
# reads the views as written.
if {$role eq "both"} {
    set partitions [get_cells -quiet -filter "ref_name == mld_port" *]
    if {[llength $partitions]} {
        set_timing_derate -early -cell_delay 0.855 $partitions
    }
}

# The SRAMs have a typical view only. The kit's flops are about 1.45 times
# slower at SS and 0.72 times as fast at FF as at TT, so we derate the SRAMs'
# delays by those ratios, and by 10% where the ratio would be smaller. Their
# setup and hold checks are made 10% larger at every corner, never smaller.
# The SRAMs are seen only when the partitions are read flat; in the top's own
# runs each partition is a timing view written with these derates inside.
# Flow sessions that load the slow and fast corners together (role "both")
# take the fast early and the slow late factor.
set sram_derate [dict get {slow {0.90 1.45} typical {0.90 1.10} fast {0.72 1.10} both {0.72 1.45}} $role]
set srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay [lindex $sram_derate 0] $srams
    set_timing_derate -late -cell_delay [lindex $sram_derate 1] $srams
    set_timing_derate -early -cell_check 1.10 $srams
    set_timing_derate -late -cell_check 1.10 $srams
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

set host_inputs [get_ports {host_hdr_valid[*] host_hdr[*] host_beat_valid[*] host_beat_data[*]}]
set host_outputs [get_ports {host_hdr_ready[*] host_beat_ready[*]}]
set fabric_outputs [get_ports {fab_req_valid[*] fab_req_beat[*] fab_req_hdr[*] fab_req_data[*] fab_req_src[*]}]
set fabric_inputs [get_ports {fab_credit_return[*]}]
set ld_inputs [get_ports {ld_reset[*]}]
set error_outputs [get_ports {err_valid[*] err_tag[*] err_ld[*] err_cause[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

if {$mode eq "func"} {
    # Host ports, north
    set_input_delay {*}$core -max 400 $host_inputs
    set_input_delay {*}$core -min 0 $host_inputs
    set_output_delay {*}$core -max 400 $host_outputs
    set_output_delay {*}$core -min 0 $host_outputs

    # Fabric request and credit ports, south
    set_output_delay {*}$core -max 500 $fabric_outputs
    set_output_delay {*}$core -min 0 $fabric_outputs
    set_input_delay {*}$core -max 450 $fabric_inputs
    set_input_delay {*}$core -min 0 $fabric_inputs

    # LD reset and error ports, east
    set_input_delay {*}$core -max 450 $ld_inputs
    set_input_delay {*}$core -min 0 $ld_inputs
    set_output_delay {*}$core -max 450 $error_outputs
    set_output_delay {*}$core -min 0 $error_outputs

    # APB, west
    set_input_delay {*}$apb -max 4500 $apb_inputs
    set_input_delay {*}$apb -min 0 $apb_inputs
    set_output_delay {*}$apb -max 4500 $apb_outputs
    set_output_delay {*}$apb -min 0 $apb_outputs

    # Scan ports, west
    # Nothing samples them with scan_en held low, and scan_out follows the
    # last flop of each chain across the whole row, so they keep only 100 ps
    # outside. Shift mode holds them to their budget.
    set_input_delay {*}$core -max 100 $core_scan_inputs
    set_input_delay {*}$core -min 0 $core_scan_inputs
    set_output_delay {*}$core -max 100 $core_scan_outputs
    set_output_delay {*}$core -min 0 $core_scan_outputs
    set_input_delay {*}$apb -max 100 [get_ports {scan_in[5]}]
    set_input_delay {*}$apb -min 0 [get_ports {scan_in[5]}]
    set_output_delay {*}$apb -max 100 [get_ports {scan_out[5]}]
    set_output_delay {*}$apb -min 0 [get_ports {scan_out[5]}]
} else {
    # Shift: every port gets 40% of the 10 ns period outside
    set core_inputs [concat $host_inputs $fabric_inputs $ld_inputs $core_scan_inputs]
    set core_outputs [concat $host_outputs $fabric_outputs $error_outputs $core_scan_outputs]
    set apb_inputs [concat $apb_inputs [get_ports {scan_in[5]}]]
    set apb_outputs [concat $apb_outputs [get_ports {scan_out[5]}]]
    set_input_delay {*}$core -max 4000 $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs
    set_output_delay {*}$core -max 4000 $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs
    set_input_delay {*}$apb -max 4000 $apb_inputs
    set_input_delay {*}$apb -min 0 $apb_inputs
    set_output_delay {*}$apb -max 4000 $apb_outputs
    set_output_delay {*}$apb -min 0 $apb_outputs
}

# Asynchronous resets
# Both reset ports feed only their two-flop synchronizers and, in test mode,
# the synchronizers' bypass. Their assertion and release need no hold check,
# and one period of the synchronizer's clock bounds the wire to its first
# stage. The zero input delays only give the bounds a start.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# The same two ports, released from hold checks
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# APB crossing
# Request and acknowledge pass two-flop synchronizers, and address, data and
# read data are held stable while they are in flight. One core_clk period
# bounds every path between the domains, so the held words settle before
# the synchronized request or acknowledge can sample them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold between the asynchronous domains is meaningless; the bounds above stay.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
