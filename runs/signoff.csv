name,figure,value
andover,bench_lines_lost,0
andover,bench_out_bytes_per_cycle,1
andover,cell_area_um2,927309
andover,core_area_um2,5.74245e+06
andover,die_area_um2,9.61e+06
andover,excepted_endpoints,1636
andover,exceptions,21
andover,hold_slack_ns,-0.084643
andover,max_delays_ns,10
andover,period_ns,10
andover,power_mw,49.6323
andover,setup_slack_ns,-0.038042
andover,synth_cells,42901
andover,timed_endpoints,48995
andover,wire_length_um,3.40196e+06
