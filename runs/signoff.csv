name,figure,value
fecrx,bench_codeword_cycles,28
fecrx,cell_area_um2,6160.44
fecrx,core_area_um2,76845
fecrx,die_area_um2,77527.2
fecrx,excepted_endpoints,46
fecrx,exceptions,13
fecrx,hold_slack_ns,0.010361
fecrx,max_delays_ns,5.8889
fecrx,period_ns,0.8889
fecrx,power_mw,121.671
fecrx,setup_slack_ns,0.018243
fecrx,synth_cells,25762
fecrx,timed_endpoints,60184
fecrx,wire_length_um,498143
fecrx_lane,bench_codeword_cycles,28
fecrx_lane,cell_area_um2,4096.82
fecrx_lane,core_area_um2,7051.12
fecrx_lane,die_area_um2,7502.4
fecrx_lane,excepted_endpoints,816
fecrx_lane,exceptions,15
fecrx_lane,hold_slack_ns,0.008413
fecrx_lane,max_delays_ns,4.2889
fecrx_lane,period_ns,0.8889
fecrx_lane,power_mw,10.3821
fecrx_lane,setup_slack_ns,0.053855
fecrx_lane,synth_cells,25748
fecrx_lane,timed_endpoints,27260
fecrx_lane,wire_length_um,144185
