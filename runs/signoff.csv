name,figure,value
flexe_slice,bench_cycles,2500
flexe_slice,bench_rx_blocks_per_cycle,12
flexe_slice,bench_tx_blocks_per_cycle,12
flexe_slice,cell_area_um2,9264.54
flexe_slice,core_area_um2,24536.8
flexe_slice,die_area_um2,26042.2
flexe_slice,excepted_endpoints,186
flexe_slice,exceptions,14
flexe_slice,hold_slack_ns,0.005998
flexe_slice,max_delays_ns,5.889
flexe_slice,multicycles,3
flexe_slice,period_ns,0.889
flexe_slice,power_mw,141.546
flexe_slice,setup_slack_ns,0.012243
flexe_slice,synth_cells,54549
flexe_slice,timed_endpoints,76105
flexe_slice,wire_length_um,552172
