# Layout settings

# Paths
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set layout_dir [setting LAYOUT_DIR $root_dir/build/layout]
set views_dir $layout_dir/views
set report_dir $layout_dir/reports
set netlist [setting LAYOUT_NETLIST $root_dir/build/synth/fse_top.v]
set mode_sdc(func) [setting LAYOUT_SDC_FUNC $root_dir/constraints/fse_func.sdc]
set mode_sdc(shift) [setting LAYOUT_SDC_SHIFT $root_dir/constraints/fse_shift.sdc]
set top fse_top
set threads 8

# Kit views
set pdk_dir $::env(PDK_ROOT)/$::env(PDK)
set cell_dir $pdk_dir/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $views_dir/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $views_dir/$sram_master.lef
set sram_lib $views_dir/$sram_master.lib
set rc_dir $pdk_dir/libs.tech/openlane
set rc_rules(slow) $rc_dir/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $rc_dir/rules.openrcx.sky130A.min.calibre
set site unithd
set dont_use {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__*_0
  sky130_fd_sc_hd__dlygate4sd1_1
}

# Modes timed at each stage, the first with both corners
set closure_modes [setting LAYOUT_CLOSURE_MODES {func shift}]
array set stage_modes [list \
  floorplan func \
  pins func \
  pdn func \
  place func \
  cts $closure_modes \
  route $closure_modes \
  antenna $closure_modes \
  final func \
]

# Derates
set ocv_derate 0.05
set sram_derate 0.10

# Floorplan
set target_utilization [setting LAYOUT_UTILIZATION 0.55]
set aspect_ratio 3.0
set die_width [setting LAYOUT_DIE_WIDTH ""]
set die_height [setting LAYOUT_DIE_HEIGHT ""]
set cell_area_override [setting LAYOUT_CELL_AREA ""]
set corridor 15.0
set end_margin 5.44
set central_channel_min 200.0
set macro_halo 10.0
set route_grid 6.9
set macro_channel_min 60.0
set macro_top_offset 1.15
set macro_top_offset_range {0.8 1.5}
set macro_rows {
  {src0 src1}
  {src2 luma0}
  {luma1 luma2}
  {energy0 energy1}
  {energy2 energy3}
  {smooth0 smooth1}
  {smooth2 smooth3}
}
set macro_orient(west) MY
set macro_orient(east) R0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_area_share 0.017

# Pins
set pin_dir $flow_dir/pins
set pin_layer(west) met3
set pin_layer(east) met3
set pin_layer(north) met2
set pin_layer(south) met2
set pin_pitch(west) 1.36
set pin_pitch(east) 1.36
set pin_pitch(north) 1.84
set pin_pitch(south) 1.84

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6
set feed_size 1.6

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layers {met4 met5}

# Scan
set scan_map {
  dfxtp sdfxtp
  dfrtp sdfrtp
  dfstp sdfstp
  dfrbp sdfrbp
  dfxbp sdfxbp
  dfsbp sdfsbp
  dfbbp sdfbbp
  dfbbn sdfbbn
  dfrtn sdfrtn
  edfxtp sedfxtp
  edfxbp sedfxbp
}
set scan_clock_chains 8
set scan_ring_chains 1
set scan_chain_limit 2000
set scan_end_exclude {*sync* *first_stage*}
set scan_enable_fanout 24
set scan_enable_buffer sky130_fd_sc_hd__buf_4

# Placement
set place_density [setting LAYOUT_DENSITY 0.62]
set place_seed 1
set place_routability [setting LAYOUT_ROUTABILITY 0]
set read_fence_rows 4
set reset_synchronizers {u_core_reset_sync u_ring_reset_sync}
set reset_tree_fanouts {12 4 2}
set reset_tree_buffers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set slew_margin 20
set tie_padding 1

# Global route
set route_adjustment {met1 0.45 met2 0.35 met3 0.2 met4 0.1}

# Clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_inset 20.0
set trunk_spacing 450.0
set trunk_lanes {-12.0 12.0}
set cts_max_skew [setting LAYOUT_CTS_MAX_SKEW 0.25]
set cts_cluster_size [setting LAYOUT_CTS_CLUSTER_SIZE 24]
# Longest way between two cells of the tree in microns, where a trial gives one; unset, the tree builder picks it
set cts_buffer_distance [setting LAYOUT_CTS_BUFFER_DISTANCE ""]
set hold_margin 0.15
set setup_margin 0.0

# Routing
set antenna_margin 20
set routed_antenna_margin 10
set antenna_buffer sky130_fd_sc_hd__buf_4
set routed_slew_margin 20
set routed_setup_margin 0.2
set antenna_iterations 5
set diode_master sky130_fd_sc_hd__diode_2
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# Speed grade
# Read a grade's settings last, so that they replace the ones above. Only that grade's builds name the file.
set grade_config [setting LAYOUT_GRADE_CONFIG ""]
if {$grade_config ne ""} {
  source $grade_config
}
