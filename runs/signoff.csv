name,figure,value
andover,bench_lines_lost,0
andover,bench_out_bytes_per_cycle,1
andover,cell_area_um2,907585
andover,core_area_um2,5.77902e+06
andover,die_area_um2,9.61e+06
andover,excepted_endpoints,1648
andover,exceptions,21
andover,hold_slack_ns,0.094048
andover,max_delays_ns,10
andover,period_ns,10
andover,power_mw,48.0348
andover,setup_slack_ns,0.163368
andover,synth_cells,44021
andover,timed_endpoints,50101
andover,wire_length_um,3.48243e+06
