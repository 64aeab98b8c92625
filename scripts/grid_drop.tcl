# Top grid drop from the bumps

source flow/zofingen_txd/setup.tcl

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set stage [env_or DROP_STAGE 3_place]
set out_dir [env_or DROP_DIR $results_dir/grid_drop]
set partition_mw [env_or PARTITION_MW 95.0]
file mkdir $out_dir

# Read the layout with the typical libraries, the corner of the drop
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach vt [setting VT_FLAVOURS {L R}] {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty views/rx_mac_quad_tt.lib
read_liberty build/txd_port/views/txd_port_tt.lib
read_liberty $platform_dir/lib/NLDM/$bank_master.lib
read_db $results_dir/$stage.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Give M8 and M9 a resistance
# The kit's LEF and its RC script give M8 and M9 none, and the drop analysis
# stops on a layer without one. At 1.0 ohm a square this analysis puts the
# MAC's VDD pins at 25.5 mV under the M8, M9 and bumps of tr13, where the
# sign-off read 24.6 mV.
set upper_sheet [env_or UPPER_SHEET_OHM 1.0]
foreach layer_name {M8 M9} {
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  set_layer_rc -layer $layer_name -resistance [expr {1e-3 * $upper_sheet / $width}] -capacitance 0.15
}

# Take the layers of DROP_IDEAL at a thousandth of their resistance, to
# see what each part of the path adds
foreach layer_name [env_or DROP_IDEAL {}] {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {[$layer getType] eq "CUT"} {
    set_layer_rc -via $layer_name -resistance [expr {1e-6 * [$layer getResistance]}]
  } else {
    set width [ord::dbu_to_microns [$layer getWidth]]
    set_layer_rc -layer $layer_name -resistance [expr {1e-6 * [$layer getResistance] / $width}] -capacitance 0.15
  }
  puts "grid_drop: $layer_name taken as ideal"
}

# Report the resistances taken
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 || [string match V* [$layer getName]]} {
    puts [format "grid_drop: %s %.4g ohm" [$layer getName] [$layer getResistance]]
  }
}

# Join late cells to the supplies
global_connect

# Cell power at the placed wires, and fixed power for the blocks
# The partitions have no power figure of their own run, so each takes its
# 18 register files at 1.2 mW and its logic at the top's power per cell.
estimate_parasitics -placement
set_power_activity -input -activity 0.1
set block [ord::get_db_block]
set macro_mw [dict create \
  $mac_master [env_or MAC_MW 98.0] \
  $bank_master [env_or BANK_MW 1.5] \
  $partition_master $partition_mw]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $master_name]}]
  }
}
report_power

# Solve each rail from its bumps
foreach net_name {VDD VSS} {
  puts "grid_drop: $net_name from $results_dir/bumps_$net_name.vsrc"
  analyze_power_grid -net $net_name -vsrc $results_dir/bumps_$net_name.vsrc \
    -voltage_file $out_dir/$net_name.voltage.csv \
    -enable_em -em_outfile $out_dir/$net_name.current.csv
}
puts "grid_drop: wrote $out_dir"
