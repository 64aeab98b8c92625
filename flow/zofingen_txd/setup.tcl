# Top settings

set design_name zofingen_txd
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting NUM_CORES 4]

# Inputs and results
set results_dir [setting RESULTS_DIR build/zofingen_txd]
set netlist_file [setting NETLIST $results_dir/1_synth.v]
set sdc_file [setting SDC_FILE $results_dir/1_synth.sdc]
set scan_swap_script [setting SCAN_SWAP_TCL flow/common/scan_swap.tcl]
set scan_stitch_script [setting SCAN_STITCH_TCL flow/common/scan_stitch.tcl]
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
set mac_master rx_mac_quad
set partition_master txd_port
set bank_master fakeram_256x64
set macro_lefs [list \
  [setting MAC_LEF views/rx_mac_quad.lef] \
  [setting PARTITION_LEF build/txd_port/views/txd_port.lef] \
  $platform_dir/lef/$bank_master.lef]
set macro_libs [setting MACRO_LIBS [list \
  views/rx_mac_quad_ss.lib \
  build/txd_port/views/txd_port_ss.lib \
  $platform_dir/lib/NLDM/$bank_master.lib]]

# Floorplan
set site asap7sc7p5t
set die_width 560
set band_height 40
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_pitch 0.096

# Blocks: origins on the M5 and M7 tracks, mirrored copies east of the centre
set mac_origin {200.064 0}
set partition_y 91.968
set partition_places {
  {10.032 R0}
  {148.032 R0}
  {286.000 MY}
  {424.000 MY}
}
set bank_places {
  {178.344 0 R0}
  {178.344 42 R0}
  {365.064 0 MY}
  {365.064 42 MY}
}

# Halos on the west, south, east and north sides
# The partitions keep two rows clear on their south sides, where their 1,064
# receive and feedthrough pins stand on M5 at three a four tracks. The last
# rail lay 0.17 um below them, and its stacked vias to the M7 straps left
# most of the router's violations there (tr18: 1,870 of 2,932; tr19 with
# narrower stacks: 674 of 879).
set mac_halo {5 0 5 5}
set partition_halo {1 0.5 1 1}
set bank_halo {1 1 1 1}

# Pin sides: ports, edge, and span along the edge in microns
# The SerDes pins are placed under the MAC pins that they feed. The fabric
# handshakes stand together at the centre, because the late ready inputs must
# reach the merges' flags there.
set pin_sides {
  {{fab_*_valid fab_*_ready fab_wd_last fab_flush} top 276 284}
  {{fab_*_data* fab_*_port*} top 230 330}
  {{core_clk mgmt_clk core_rst_n mgmt_rst_n scan_* reg_*} left 4 88}
  {{serdes_*} bottom 200 360}
}

# Floorplan targets
set utilization_band {0 70}
set macro_halos [dict create \
  $mac_master $mac_halo \
  $partition_master $partition_halo \
  $bank_master $bank_halo]
set macro_orientations [dict create \
  $mac_master {R0 R0} \
  $partition_master {R0 MY} \
  $bank_master {R0 MY}]
set pin_edge_masters [list $bank_master]
set pin_channel_min 5.5
set block_masters [list $mac_master $partition_master]
set block_channel_max 12
set scan_chain_count 39

# Power grid
# M7 straps are narrow and close, so that the rails reach a via stack every
# 7.2 um and the straps still block no more M7 tracks than before. M8 and M9
# carry no signals and are drawn at the widest that the deck allows.
set rail_width 0.018
set rail_pitch 0.54
set m7_width 0.288
set m7_spacing 0.512
set m7_pitch 7.2
set m7_offset 2.0
set m8_width 2.0
set m8_spacing 3.0
set m8_pitch 10.0
set m8_offset 4.0
set m9_width 2.0
set m9_spacing 1.125
set m9_pitch 6.25
set m9_offset 2.0
set bank_m5_pitch 2.4
set bank_m6_pitch 5.4

# Bumps, one grid a rail
set bump_pitch_logic 40
set bump_pitch_mac 25
set bump_size 10
set supply_voltage 0.70

# Receive stations, laid out bit by bit: the column pitch of one register
# and its inverter, with room for the clock and hold cells; the gap left at
# the MAC clock pin; and each station with its partition, its direction, where
# it starts (at the MAC clock pin, or at the inner end of the partition's
# receive pins), the span of rows it takes and, where it differs, its own
# column pitch. Stations 1 and 2 fill the channel over the MAC; stations 0
# and 3 stand in the corner areas under their partitions' receive pins. At
# the common pitch those two took 13 um beside the channels between the
# partitions, where the 532 feedthrough words come down, and the router
# left 16,305 violations, most at those two feet (run tr16). Spread to the
# width of the receive pins, each word turns and rises where it is read.
set station_pitch 1.836
set station_mac u_mac
set station_clock_pin clk
set station_split 1.1
set station_layout {
  {u_station0 u_port0 -1 pins {70.0 91.968} 4.536}
  {u_station1 u_port1 -1 clock {85.0 91.968}}
  {u_station2 u_port2 1 clock {85.0 91.968}}
  {u_station3 u_port3 1 pins {70.0 91.968} 4.536}
}

# Feedthrough buffers: the MAC outputs of ports 0 and 3 and the partition
# whose feedthrough takes them, the buffer, and the rows it stands in
set feed_ports {{rx0 u_port1} {rx3 u_port2}}
set feed_buffer BUFx2_ASAP7_75t_R
set feed_rows {85.0 88.0}

# Clock: the MAC clock pin's lead on the mean register arrival at SS, and
# stations 1 and 2 on a tree of their own, clocked a fixed time after the
# MAC pin, with leaf buffers of a given fanout and the delay expected of
# their root and leaf. Their receive words from the MAC get no hold delay:
# the clock's aim sets their margin, and a miss is listed. With the MAC's
# 10% derate and the hold time, a word holds at SS only while its register
# is clocked less than about 52 ps after the MAC pin (tr18: -15.9 ps with
# registers 56 to 68 ps after it), so the aim leaves 8 ps and the spread of
# the leaves.
set mac_clock_lead 120.0
set early_stations {u_station1 u_station2}
set station_rows {85.0 91.968}
set station_clock_after_mac 38.0
set station_leaf_buffer BUFx6f_ASAP7_75t_L
set station_root_buffer BUFx12f_ASAP7_75t_L
set station_leaf_fanout 32
set station_buffer_delay 80.0

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set clock_gate_master ICGx1_ASAP7_75t_R
set fast_clock_gate_master ICGx1_ASAP7_75t_L
set place_density 0.65
set scan_mode_buffer BUFx4f_ASAP7_75t_L
set scan_mode_hop 100
set pad_left 1
set pad_right 1

# Scan enable tree: leaves of at most 24 loads within 30 um, branches of at
# most 12 leaves of one region within 100 um, and a trunk of repeaters at
# most 100 um apart. Trunk points: name, x and y, the point it starts from
# (the port if empty), the region it feeds, and a hop of its own. The band
# feeds the channel over the MAC by one hop down the middle channel, which
# holds no cells, and the corners by the strips beside partitions 0 and 3.
set scan_leaf_box 30
set scan_leaf_fanout 24
set scan_leaf_buffer BUFx4f_ASAP7_75t_R
set scan_branch_box 100
set scan_branch_fanout 12
set scan_branch_buffer BUFx8_ASAP7_75t_R
set scan_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_trunk_hop 100
set scan_trunk {
  {west_corner 5 50 {} west}
  {west_edge 5 300 west_corner {}}
  {band_0 30 345 west_edge band}
  {band_1 100 345 band_0 band}
  {band_2 170 345 band_1 band}
  {band_3 240 345 band_2 band}
  {band_4 310 345 band_3 band}
  {band_5 380 345 band_4 band}
  {band_6 450 345 band_5 band}
  {band_7 530 345 band_6 band}
  {channel_top 280 335 band_3 {}}
  {channel 281 88 channel_top channel 300}
  {east_edge 555 300 band_7 {}}
  {east_corner 555 50 east_edge east}
}

# Channel over the MAC: its box, and the room left free of blockage on each
# side of the span of stations 1 and 2 for their clock leaves
set mac_channel_box {195 80 365 91.968}
set channel_station_gap 3.0

# Scan ports of partitions 2 and 3, and the waypoints of their way round
# through the fabric band, from the west edge; pin stands for the x of the
# partition's own scan pin
set detour_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
  scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]
  scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}
set detour_waypoints {{3 90} {3 345} {140 345} {280 345} {pin 345}}

# Placement regions: name, instance patterns and one box or more in microns
# Each window bank pair keeps its logic beside its banks, on the side that
# faces its pins, and in the corner area below its outer station: in boxes
# of 42 x 90 um the pairs' logic held 6,974 of the router's 8,094
# violations (run tr17). The stages of the register path through the band
# stand at its west end, above partition 1 and above partition 3's inner
# end, so that no hop is longer than about 330 um.
set place_regions {
  {window_west {{u_window.g_pair\[0\].*} {u_window.g_copy\[0\].*}} {{100 0 177 68} {135 68 177 90}}}
  {window_east {{u_window.g_pair\[1\].*} {u_window.g_copy\[1\].*}} {{383 0 460 68} {383 68 425 90}}}
  {band_west {{g_band_stage\[0\].*}} {25 331 55 341}}
  {band_middle {{g_band_stage\[1\].*}} {230 331 260 341}}
  {band_east {{g_band_stage\[2\].*}} {435 331 465 341}}
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set global_route_adjustment 0.25
set channel_adjustment 0.10
set mac_channel_adjustment {M2 0.10 M4 0.0 M6 0.0}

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
