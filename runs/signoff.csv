name,figure,value
pucch_rx,bench_ue_symbol_cycles,24
pucch_rx,cell_area_um2,8511.92
pucch_rx,core_area_um2,22273.6
pucch_rx,die_area_um2,23619.6
pucch_rx,excepted_endpoints,4367
pucch_rx,exceptions,12
pucch_rx,hold_slack_ns,0.009272
pucch_rx,max_delays_ns,10.941
pucch_rx,period_ns,0.941
pucch_rx,power_mw,36.3331
pucch_rx,setup_slack_ns,0.056917
pucch_rx,synth_cells,50303
pucch_rx,timed_endpoints,41848
pucch_rx,wire_length_um,328685
