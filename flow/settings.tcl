# Settings shared by the stages

# Die and core
set die_side 3100.0
set core_utilization 0.52
set site_width 0.48
set row_height 3.78
set track_pitch_y 0.42

# Cell area that the clock trees, hold buffers and repair add up to routing. The scan swap is counted
# separately, flop by flop.
set repair_growth 0.20

# Macros, in core coordinates
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set macro_pairs {
  0 {300.0 upper}
  1 {300.0 lower}
  2 {1045.0 lower}
  3 {1045.0 upper}
}
set macro_bottom 300.0
set macro_top 2140.0
set pair_channel 110.0
set macro_halo 10.0

# Pad ring
set pad_offset 140.0
set pad_length 180.0
set io_filler_cells {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Core ring between the core and the pads
set ring_width 4.0
set ring_spacing 2.0
set ring_offset 2.0

# Placement density in the free areas
set place_density 0.60

# Longest signal wire between buffers
# At 0.17 fF/um, 1,000 um and eight pins come to about 215 fF, which leaves 30% of the 300 fF Liberty limit
# for routed detours. Wire resistance adds about 0.2 ns of slew at that length.
set max_wire_length 1000

# Signal routing
set signal_layers {Metal2 Metal5}

# Scan flop for each plain flop
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
