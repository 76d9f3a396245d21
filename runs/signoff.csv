name,figure,value
dpin,bench_packet_cycles,17
dpin,cell_area_um2,11063.2
dpin,core_area_um2,26817.6
dpin,die_area_um2,27549.9
dpin,excepted_endpoints,7276
dpin,exceptions,62
dpin,hold_slack_ns,0.013246
dpin,max_delays_ns,14.55
dpin,period_ns,1
dpin,power_mw,77.2716
dpin,setup_slack_ns,0.056293
dpin,synth_cells,48964
dpin,timed_endpoints,111256
dpin,wire_length_um,441967
dpin4,bench_packet_cycles,17
dpin4,cell_area_um2,12565.5
dpin4,core_area_um2,31251.7
dpin4,die_area_um2,32041.8
dpin4,excepted_endpoints,7792
dpin4,exceptions,62
dpin4,hold_slack_ns,0.012187
dpin4,max_delays_ns,14.55
dpin4,period_ns,1
dpin4,power_mw,95.4969
dpin4,setup_slack_ns,0.062782
dpin4,synth_cells,55360
dpin4,timed_endpoints,127177
dpin4,wire_length_um,518024
dpin4_eco,bench_packet_cycles,17
dpin4_eco,cell_area_um2,12572.5
dpin4_eco,core_area_um2,31251.7
dpin4_eco,die_area_um2,32041.8
dpin4_eco,excepted_endpoints,8012
dpin4_eco,exceptions,58
dpin4_eco,hold_slack_ns,0.009837
dpin4_eco,max_delays_ns,12.3
dpin4_eco,period_ns,1
dpin4_eco,power_mw,95.4599
dpin4_eco,setup_slack_ns,0.049991
dpin4_eco,synth_cells,55328
dpin4_eco,timed_endpoints,126895
dpin4_eco,wire_length_um,517773
dpin_eco,bench_packet_cycles,17
dpin_eco,cell_area_um2,10863.1
dpin_eco,core_area_um2,26817.6
dpin_eco,die_area_um2,27549.9
dpin_eco,excepted_endpoints,7496
dpin_eco,exceptions,58
dpin_eco,hold_slack_ns,0.00932
dpin_eco,max_delays_ns,12.3
dpin_eco,period_ns,1
dpin_eco,power_mw,77.1703
dpin_eco,setup_slack_ns,0.033232
dpin_eco,synth_cells,48972
dpin_eco,timed_endpoints,110953
dpin_eco,wire_length_um,444453
