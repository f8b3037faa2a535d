run,date,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,area (um2),place WNS/TNS (ns),trees WNS/TNS (ns),global route WNS/TNS (ns),detailed route WNS/TNS (ns),ECO WNS/TNS (ns)
00_placed_bist_compare,2026-12-20,d60549f,3_place,0.626,0.000,,,,2990071,,,,,
01_scan_by_location,2026-12-20,17facd5+,3_scan,,,,,,,,,,,
02_cts_forwarded_hold,2026-12-20,17facd5+,4_cts,-0.90,-2.42,-0.05,,,,,,,,
03_cts_spi_miso,2026-12-20,17facd5+,4_cts,-0.57,-2.09,-0.05,,,,,,,,
04_early_crossings,2026-12-20,17facd5+,4_cts,,,,,,,,,,,
05_first_layout,2026-12-20,17facd5+,GDS,0.47,0.00,-0.24,0,0,3090986,,,,,
06_signoff_first_layout,2026-12-20,17facd5+,sign-off,-0.91,-3.14,-2.17,0,15,3090986,,,,,
11_contexts_size,2026-12-20,d60549f,synth,,,,,,,,,,,
12_placed_four_contexts,2026-12-20,f89df2d,3_place,1.530,0.000,,,,2878685,,,,,
07_second_layout,2026-12-20,2d49bc7+,sign-off (timing and layout checks),-0.235,-0.585,-0.377,0,,3143208,,,,,
10_idle_power,2026-12-20,f89df2d and after,synth,,,,,,,,,,,
08_third_layout,2026-12-20,da7a7a6,GDS,-0.865,,-3.56,0,0,,,,,,
14_layout_current_rtl,2026-12-20,6c33f46 (RTL 097480d),sign-off,0.248,0.000,-0.049,0,5,3013789,,,,,
15_clock_and_repair_stages,2026-12-20,197af0b+,sign-off (timing checks),0.225,0.000,-0.073,0,,,,,,,
16_release_from_clean_checkout,2026-12-20,37d8bac,sign-off,0.225,0.000,-0.063,0,5,3025553,,,,,
17_hold_repair_and_fill,2026-12-20,af9ae8f,sign-off,0.225,0.000,0.018,0,0,3025675,,,0.04/0.00,-0.85/-2.57,0.16/0.00
18_idle_clock_clusters,2026-12-20,6b2b93e,global route (overflow 6590),,,,6590,,,,-1.31/-23.66,,,
19_idle_clock_trees,2026-12-20,42e899e,layout,-0.03,-0.03,,0,,,-0.05/-0.58,-1.50/-38.02,-0.62/-0.62,-0.94/-11.17,-0.03/-0.03
20_link_root_and_spi_pads,2026-12-20,e12cd2c,layout,0.026,0.000,,0,,,-0.06/-0.79,-1.49/-85.38,-0.50/-0.50,-1.68/-28.40,0.03/0.00
21_release_e12cd2c,2026-12-20,e12cd2c,sign-off,-0.391,-0.424,,0,10,,-0.06/-0.79,-1.49/-85.38,-0.50/-0.50,-1.68/-28.40,0.03/0.00
22_release_aa95802,2026-12-20,aa95802,sign-off (stopped in DRC),-0.038,-0.038,-0.085,0,,,-0.05/-0.59,-1.49/-25.52,0.08/0.00,-0.55/-1.52,0.02/0.00
23_signoff_2631e02,2026-12-20,2631e02,sign-off,-0.038,-0.038,-0.085,0,0,3040679,-0.05/-0.59,-1.49/-25.52,0.08/0.00,-0.55/-1.52,0.02/0.00
24_routed_scan_hold,2026-12-20,5ef92bf,sign-off timing,-0.277,-0.520,0.095,0,,,-0.05/-0.59,-1.49/-25.52,0.08/0.00,-0.55/-1.52,0.16/0.00
25_setup_last,2026-12-20,5ef92bf+,sign-off timing,0.151,0.000,0.007,0,,,-0.05/-0.59,-1.49/-25.52,0.08/0.00,-0.55/-1.52,0.16/0.00
26_test_mode_port_registers,2026-12-20,5ef92bf+,sign-off timing,-0.289,-1.048,-0.423,0,,,-0.05/-0.59,-1.50/-26.75,,,0.17/0.00
27_layout_4dba53e,2026-12-20,4dba53e,sign-off,-0.146,-0.146,-0.077,0,0,3044149,-0.05/-0.59,-1.50/-26.75,,,0.16/0.00
28_repair_corners,2026-12-20,4dba53e+,sign-off timing,0.090,0.000,-0.077,0,,3044029,-0.05/-0.59,-1.50/-26.75,,,0.17/0.00
29_trim_and_scan_data,2026-12-20,0e7ac06,sign-off timing,-4.252,-49.55,-0.144,0,,,-0.05/-0.59,-1.50/-26.75,,,-4.30/-50.31
30_layout_1f96421,2026-12-21,1f96421,sign-off,0.090,0.000,-0.077,0,0,3044029,-0.05/-0.59,-1.50/-26.75,,,0.17/0.00
31_ties_and_hold_ends,2026-12-21,ddbda2b,sign-off,0.182,0.000,0.073,0,0,3024152,-0.05/-0.59,,-1.47/-23.81,,0.18/0.00
32_release_ddbda2b,2026-12-21,ddbda2b,sign-off,0.182,0.000,0.073,0,0,3024152,-0.05/-0.59,-1.50/-26.75,-1.47/-23.81,,0.18/0.00
33_refactor_rebuild,2026-12-21,28f778b+,layout,0.182,0.000,0.073,0,0,3024152,-0.05/-0.59,-1.50/-26.75,-1.47/-23.81,,0.18/0.00
34_release_0193b08,2026-12-21,0193b08,sign-off and release,0.182,0.000,0.073,0,0,3024152,-0.05/-0.59,-1.50/-26.75,-1.47/-23.81,,0.18/0.00
35_layout_bfd8e76,2026-12-22,bfd8e76,sign-off,0.167,0.000,0.090,0,0,3043942,-0.06/-0.69,-1.50/-38.23,-1.52/-30.24,,0.17/0.00
36_lean_trees_7fa545c,2026-12-23,7fa545c,sign-off (fails electrical slack clocks),-0.002,-0.002,,0,,3039118,-0.06/-0.62,-1.40/-23.74,-1.49/-24.05,,-0.00/-0.00
37_tree_repairs_cca2381,2026-12-23,cca2381,sign-off (fails slack),-0.142,-0.142,0.094,0,0,3020950,-0.06/-0.62,-1.32/-26.12,-1.45/-22.14,,-0.14/-0.14
38_setup_trim_14d0746,2026-12-23,14d0746,sign-off,0.163,0.000,0.094,0,0,3020923,-0.06/-0.62,-1.32/-26.12,-1.45/-22.14,,0.16/0.00
