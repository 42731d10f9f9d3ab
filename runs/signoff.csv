name,figure,value
burnet_txs,bench_lane_interval_cycles,2
burnet_txs,bench_loop_cycles,8
burnet_txs,bench_port_mdeps,596
burnet_txs,cell_area_um2,8674.3
burnet_txs,core_area_um2,311132
burnet_txs,die_area_um2,327613
burnet_txs,excepted_endpoints,2056
burnet_txs,exceptions,11
burnet_txs,hold_slack_ns,0.017646
burnet_txs,max_delays_ns,10.8695
burnet_txs,period_ns,0.8695
burnet_txs,power_mw,1301.01
burnet_txs,setup_slack_ns,0
burnet_txs,synth_cells,32326
burnet_txs,timed_endpoints,57478
burnet_txs,wire_length_um,655543
burnet_txs_1g25,bench_lane_interval_cycles,2
burnet_txs_1g25,bench_loop_cycles,8
burnet_txs_1g25,bench_port_mdeps,647.8
burnet_txs_1g25,cell_area_um2,9059.44
burnet_txs_1g25,core_area_um2,311132
burnet_txs_1g25,die_area_um2,327613
burnet_txs_1g25,excepted_endpoints,2056
burnet_txs_1g25,exceptions,11
burnet_txs_1g25,hold_slack_ns,0.002162
burnet_txs_1g25,max_delays_ns,10.8
burnet_txs_1g25,period_ns,0.8
burnet_txs_1g25,power_mw,1364.37
burnet_txs_1g25,setup_slack_ns,0
burnet_txs_1g25,synth_cells,32350
burnet_txs_1g25,timed_endpoints,57490
burnet_txs_1g25,wire_length_um,638597
burnet_txs_eco1,bench_lane_interval_cycles,2
burnet_txs_eco1,bench_loop_cycles,8
burnet_txs_eco1,bench_port_mdeps,596
burnet_txs_eco1,cell_area_um2,9132.29
burnet_txs_eco1,core_area_um2,311132
burnet_txs_eco1,die_area_um2,327613
burnet_txs_eco1,excepted_endpoints,2058
burnet_txs_eco1,exceptions,11
burnet_txs_eco1,hold_slack_ns,0.019315
burnet_txs_eco1,max_delays_ns,10.8695
burnet_txs_eco1,period_ns,0.8695
burnet_txs_eco1,power_mw,1292.05
burnet_txs_eco1,setup_slack_ns,0
burnet_txs_eco1,synth_cells,33161
burnet_txs_eco1,timed_endpoints,57533
burnet_txs_eco1,wire_length_um,745624
txs_port,bench_lane_interval_cycles,2
txs_port,bench_loop_cycles,8
txs_port,bench_port_mdeps,596
txs_port,cell_area_um2,8857.69
txs_port,core_area_um2,30158.8
txs_port,die_area_um2,30915
txs_port,excepted_endpoints,0
txs_port,exceptions,4
txs_port,hold_slack_ns,0.011828
txs_port,period_ns,0.8695
txs_port,power_mw,214.214
txs_port,setup_slack_ns,0.006222
txs_port,synth_cells,44621
txs_port,timed_endpoints,46116
txs_port,wire_length_um,612244
txs_port_1g25,bench_lane_interval_cycles,2
txs_port_1g25,bench_loop_cycles,8
txs_port_1g25,bench_port_mdeps,647.8
txs_port_1g25,cell_area_um2,8453.38
txs_port_1g25,core_area_um2,30158.8
txs_port_1g25,die_area_um2,30915
txs_port_1g25,excepted_endpoints,0
txs_port_1g25,exceptions,4
txs_port_1g25,hold_slack_ns,0.012355
txs_port_1g25,period_ns,0.8
txs_port_1g25,power_mw,224.374
txs_port_1g25,setup_slack_ns,0.025322
txs_port_1g25,synth_cells,42829
txs_port_1g25,timed_endpoints,45812
txs_port_1g25,wire_length_um,570187
