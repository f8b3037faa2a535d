# Pad ring

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# Pad ring supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Pads by side, west and east from the bottom up, south and north from the left
set sides {
  IO_WEST {
    iovdd_west_0 link_clk link1_data_0 link1_data_1 link1_data_2 link1_data_3 link1_ctl vss_west_0
    vdd_west_0 link0_ctl link0_data_0 link0_data_1 link0_data_2 link0_data_3 iovss_west_0
  }
  IO_SOUTH {
    iovdd_south_0 vdd_south_0 link2_data_0 link2_data_1 link2_data_2 link2_data_3 link2_ctl
    link3_data_0 link3_data_1 link3_data_2 link3_data_3 link3_ctl vss_south_0 iovss_south_0
  }
  IO_EAST {
    vss_east_0 vdd_east_0 out1_data_0 out1_data_1 out1_data_2 out1_data_3 iovss_east_0 out1_clk
    out1_valid iovdd_east_0 out1_data_4 out1_data_5 out1_data_6 out1_data_7
    out0_data_0 out0_data_1 out0_data_2 out0_data_3 iovss_east_1 out0_clk out0_valid iovdd_east_1
    out0_data_4 out0_data_5 out0_data_6 out0_data_7 vdd_east_1 vss_east_1
  }
  IO_NORTH {
    test_mode scan_en rst_n vdd_north_0 core_clk vss_north_0 spi_cs_n spi_mosi spi_sclk spi_miso
  }
}

# Each pad in the middle of an equal share of its side, so every pad has fill on both sides
set span [expr {$die_side - 2 * ($pad_offset + $pad_length)}]
dict for {row names} $sides {
  set share [expr {$span / [llength $names]}]
  set index 0
  foreach name $names {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      error "Pads: u_pad_$name is not in the netlist"
    }
    set width [expr {double([[$inst getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
    set location [expr {round($pad_offset + $pad_length + ($index + 0.5) * $share - $width / 2.0)}]
    place_pad -row $row -location $location u_pad_$name
    incr index
  }
}

# Every pad of the netlist has a place
foreach inst [$block getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]] && ![$inst isPlaced]} {
    error "Pads: [$inst getName] is not placed"
  }
}

place_corners sg13g2_Corner
place_io_fill -row IO_NORTH {*}$io_filler_cells
place_io_fill -row IO_SOUTH {*}$io_filler_cells
place_io_fill -row IO_EAST {*}$io_filler_cells
place_io_fill -row IO_WEST {*}$io_filler_cells
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows
global_connect

write_db $::env(STAGE_DB)
