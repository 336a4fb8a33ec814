name,figure,value
mld_port-a,bench_cycles,19256
mld_port-a,bench_fabric_per_kcycle,4000
mld_port-a,cell_area_um2,3888.88
mld_port-a,core_area_um2,10375.8
mld_port-a,die_area_um2,10614.2
mld_port-a,excepted_endpoints,0
mld_port-a,exceptions,1
mld_port-a,hold_slack_ns,0.008753
mld_port-a,period_ns,1
mld_port-a,power_mw,38.1717
mld_port-a,setup_slack_ns,0.031235
mld_port-a,synth_cells,22891
mld_port-a,timed_endpoints,20710
mld_port-a,wire_length_um,179051
mld_port-b,bench_cycles,19213
mld_port-b,bench_fabric_per_kcycle,4000
mld_port-b,cell_area_um2,3921.87
mld_port-b,core_area_um2,9418.62
mld_port-b,die_area_um2,9642.24
mld_port-b,excepted_endpoints,0
mld_port-b,exceptions,1
mld_port-b,hold_slack_ns,0.007989
mld_port-b,period_ns,1
mld_port-b,power_mw,38.3218
mld_port-b,setup_slack_ns,0.042741
mld_port-b,synth_cells,22891
mld_port-b,timed_endpoints,20710
mld_port-b,wire_length_um,183196
mld_top-a,bench_cycles,19213
mld_top-a,bench_fabric_per_kcycle,4000
mld_top-a,cell_area_um2,6391.59
mld_top-a,core_area_um2,134692
mld_top-a,die_area_um2,136037
mld_top-a,excepted_endpoints,385
mld_top-a,exceptions,8
mld_top-a,hold_slack_ns,0.005579
mld_top-a,max_delays_ns,11
mld_top-a,period_ns,1
mld_top-a,power_mw,316.587
mld_top-a,setup_slack_ns,0.014998
mld_top-a,synth_cells,30855
mld_top-a,timed_endpoints,38068
mld_top-a,wire_length_um,1.51058e+06
mld_top-b,bench_cycles,19256
mld_top-b,bench_fabric_per_kcycle,4000
mld_top-b,cell_area_um2,6483.96
mld_top-b,core_area_um2,121710
mld_top-b,die_area_um2,123012
mld_top-b,excepted_endpoints,385
mld_top-b,exceptions,8
mld_top-b,hold_slack_ns,-0.012399
mld_top-b,max_delays_ns,11
mld_top-b,period_ns,1
mld_top-b,power_mw,317.684
mld_top-b,setup_slack_ns,-0.059806
mld_top-b,synth_cells,30795
mld_top-b,timed_endpoints,38052
mld_top-b,wire_length_um,1.43197e+06
