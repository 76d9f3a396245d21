name,figure,value
dpin,bench_packet_cycles,17
dpin,cell_area_um2,10809.7
dpin,core_area_um2,26817.6
dpin,die_area_um2,27549.9
dpin,excepted_endpoints,7496
dpin,exceptions,58
dpin,hold_slack_ns,0.006004
dpin,max_delays_ns,12.3
dpin,period_ns,1
dpin,power_mw,77.0899
dpin,setup_slack_ns,0.021835
dpin,synth_cells,48865
dpin,timed_endpoints,110515
dpin,wire_length_um,444678
