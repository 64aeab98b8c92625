# Partition settings

set design_name txd_port
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting NUM_CORES 4]

# Inputs and results
set results_dir [setting RESULTS_DIR build/txd_port]
set netlist_file [setting NETLIST $results_dir/1_synth.v]
set sdc_file [setting SDC_FILE $results_dir/1_synth.sdc]
set scan_swap_script [setting SCAN_SWAP_TCL flow/common/scan_swap.tcl]
set scan_stitch_script [setting SCAN_STITCH_TCL flow/common/scan_stitch.tcl]
set mac_lef [setting MAC_LEF views/rx_mac_quad.lef]
file mkdir $results_dir

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt [setting VT_FLAVOURS {L R}] {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set sram_master fakeregfile_128x64
set macro_lefs [list $platform_dir/lef/$sram_master.lef]
set macro_libs [setting MACRO_LIBS $platform_dir/lib/NLDM/$sram_master.lib]

# Floorplan
set site asap7sc7p5t
set die_width 126.144
set row_height 0.27
set core_margin_x 0.108
set core_margin_y 0.27
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set sram_pairs_upper 5
set sram_pairs_lower 4
set sram_top_band 24
set sram_halo 0.5
set sram_grid_halo_y 0.2
set sram_pin_depth 0.024
set sram_via_reach {M3 0.020 M5 0.023}
set pin_pitch 0.096

# Copy 1 stands this far west of the MAC origin at the top, and copy 2 is its
# mirror image, so the MAC pins of ports 1 and 0 give the receive and
# feedthrough pins their places.
set mac_offset_x 52.032

# Pin sides: ports, edge, and span along the edge in microns
# The rx and ft_in pins are placed over the MAC pins and must land in their spans.
set pin_sides {
  {{core_clk core_rst_n scan_*} bottom 2 20}
  {{win_* csr_*} bottom 20 50}
  {{ft_in*} bottom 52 92}
  {{rx_* credit} bottom 92 126.144}
  {{wh_* wd_* ra_*} top 30 125}
  {{ft_out*} left 1 60}
}

# Floorplan targets
set utilization_target 63
set utilization_band {58 72}
set macro_halos [dict create $sram_master [lrepeat 4 $sram_halo]]
set macro_orientations [dict create $sram_master {pair pair}]
set pin_edge_masters [list $sram_master]
set pin_channel_min 5.5
set block_masters {}
set block_channel_max 12
set scan_chain_count 8

# Power grid
set power_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set sram_m5_pitch 2.4
set sram_m5_offset 0.6
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set place_density 0.75
set pad_left 1
set pad_right 1

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

proc load_design {stage} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs results_dir
  global netlist_file sdc_file design_name platform_dir
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  if {$stage eq "netlist"} {
    puts "reading netlist $netlist_file"
    read_verilog $netlist_file
    link_design $design_name
  } else {
    puts "reading $results_dir/$stage.odb"
    read_db $results_dir/$stage.odb
  }
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}
