name,figure,value
andover,bench_lines_lost,0
andover,bench_out_bytes_per_cycle,1
andover,cell_area_um2,910814
andover,core_area_um2,5.74245e+06
andover,die_area_um2,9.61e+06
andover,excepted_endpoints,1652
andover,exceptions,21
andover,hold_slack_ns,0.073151
andover,max_delays_ns,10
andover,period_ns,10
andover,power_mw,49.6778
andover,setup_slack_ns,0.182158
andover,synth_cells,42901
andover,timed_endpoints,49007
andover,wire_length_um,3.42696e+06
