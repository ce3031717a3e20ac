name,figure,value
vps,bench_dense_vpdu_cycles,1827
vps,bench_inter_4x8_vpdu_cycles,1010
vps,bench_isp_4x8_vpdu_cycles,6536
vps,bench_loop_cycles,10
vps,bench_vpdu_cycles,945
vps,bench_worst_vpdu_cycles,2695
vps,cell_area_um2,15694.3
vps,core_area_um2,42725.2
vps,die_area_um2,43824
vps,excepted_endpoints,0
vps,exceptions,1
vps,hold_slack_ns,0.003003
vps,period_ns,1.072
vps,power_mw,88.6101
vps,setup_slack_ns,0.005395
vps,synth_cells,106900
vps,timed_endpoints,92544
vps,wire_length_um,1.01478e+06
vps_cut,bench_dense_vpdu_cycles,1827
vps_cut,bench_inter_4x8_vpdu_cycles,1010
vps_cut,bench_isp_4x8_vpdu_cycles,6536
vps_cut,bench_loop_cycles,10
vps_cut,bench_vpdu_cycles,945
vps_cut,bench_worst_vpdu_cycles,2695
vps_cut,cell_area_um2,15555.9
vps_cut,core_area_um2,39812.1
vps_cut,die_area_um2,40895.2
vps_cut,excepted_endpoints,0
vps_cut,exceptions,1
vps_cut,hold_slack_ns,0.002887
vps_cut,period_ns,1.072
vps_cut,power_mw,87.0957
vps_cut,setup_slack_ns,0.006352
vps_cut,synth_cells,106900
vps_cut,timed_endpoints,92442
vps_cut,wire_length_um,872737
