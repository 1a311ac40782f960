name,figure,value
pucch_rx,bench_ue_symbol_cycles,24
pucch_rx,cell_area_um2,8624.43
pucch_rx,core_area_um2,22273.6
pucch_rx,die_area_um2,23619.6
pucch_rx,excepted_endpoints,4363
pucch_rx,exceptions,12
pucch_rx,hold_slack_ns,0.017186
pucch_rx,max_delays_ns,10.941
pucch_rx,period_ns,0.941
pucch_rx,power_mw,18.8904
pucch_rx,setup_slack_ns,0.04689
pucch_rx,synth_cells,50450
pucch_rx,timed_endpoints,41864
pucch_rx,wire_length_um,335248
pucch_rx_1200,bench_ue_symbol_cycles,24
pucch_rx_1200,cell_area_um2,8701.64
pucch_rx_1200,core_area_um2,22273.6
pucch_rx_1200,die_area_um2,23619.6
pucch_rx_1200,excepted_endpoints,4363
pucch_rx_1200,exceptions,12
pucch_rx_1200,hold_slack_ns,0.017339
pucch_rx_1200,max_delays_ns,10.833
pucch_rx_1200,period_ns,0.833
pucch_rx_1200,power_mw,20.7329
pucch_rx_1200,setup_slack_ns,0.026936
pucch_rx_1200,synth_cells,50712
pucch_rx_1200,timed_endpoints,41864
pucch_rx_1200,wire_length_um,328606
pucch_rx_compact,bench_ue_symbol_cycles,24
pucch_rx_compact,cell_area_um2,8649.79
pucch_rx_compact,core_area_um2,19990.6
pucch_rx_compact,die_area_um2,21266.9
pucch_rx_compact,excepted_endpoints,4363
pucch_rx_compact,exceptions,12
pucch_rx_compact,hold_slack_ns,0.017803
pucch_rx_compact,max_delays_ns,10.941
pucch_rx_compact,period_ns,0.941
pucch_rx_compact,power_mw,18.5711
pucch_rx_compact,setup_slack_ns,0.065585
pucch_rx_compact,synth_cells,50403
pucch_rx_compact,timed_endpoints,41867
pucch_rx_compact,wire_length_um,315236
pucch_rx_ram128,bench_ue_symbol_cycles,24
pucch_rx_ram128,cell_area_um2,8766.09
pucch_rx_ram128,core_area_um2,22273.6
pucch_rx_ram128,die_area_um2,23619.6
pucch_rx_ram128,excepted_endpoints,4363
pucch_rx_ram128,exceptions,12
pucch_rx_ram128,hold_slack_ns,0.017534
pucch_rx_ram128,max_delays_ns,10.941
pucch_rx_ram128,period_ns,0.941
pucch_rx_ram128,power_mw,20.2006
pucch_rx_ram128,setup_slack_ns,0.042582
pucch_rx_ram128,synth_cells,50895
pucch_rx_ram128,timed_endpoints,43067
pucch_rx_ram128,wire_length_um,348387
