name,figure,value
andover,bench_lines_lost,0
andover,bench_out_bytes_per_cycle,1
andover,cell_area_um2,930604
andover,core_area_um2,5.77902e+06
andover,die_area_um2,9.61e+06
andover,excepted_endpoints,1648
andover,exceptions,21
andover,hold_slack_ns,0.089624
andover,max_delays_ns,10
andover,period_ns,10
andover,power_mw,49.6201
andover,setup_slack_ns,0.166583
andover,synth_cells,44170
andover,timed_endpoints,50141
andover,wire_length_um,3.5445e+06
