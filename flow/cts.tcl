# Clock tree stage

set stage_name cts
set stage_input 4_place
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Trunk buffer that is a net's only load, if any
proc trunk_load {net} {
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? [$pin getInst] : [continue]}}]
  if {[llength $loads] == 1 && [string match *_trunk* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

proc trunk_output {buffer} {
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
}

# Run each clock from its north pin down a trunk in the central channel to the core's middle
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set channel_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set trunk_top [expr {[$core yMax] / double($dbu) - $trunk_inset}]
set trunk_bottom [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_stages [expr {int(ceil(($trunk_top - $trunk_bottom) / $trunk_spacing))}]
set trunk_buffers {}
set trunk_nets {}
foreach clock_port {clk ring_clk} lane_offset $trunk_lanes {
  for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
    set y [expr {$trunk_top - ($trunk_top - $trunk_bottom) * $stage / $trunk_stages}]
    set net [$block findNet $clock_port]
    while {[set next [trunk_load $net]] ne ""} {
      set net [trunk_output $next]
    }
    insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] \
      -location [list [expr {$channel_x + $lane_offset}] $y] \
      -buffer_name ${clock_port}_trunk -net_name ${clock_port}_trunk
  }

  # Collect the finished trunk from its pin down
  set net [$block findNet $clock_port]
  while {[set next [trunk_load $net]] ne ""} {
    lappend trunk_nets [$net getName]
    lappend trunk_buffers [$next getName]
    set net [trunk_output $next]
  }
}

# Keep the trunks as placed, so that the tree builder keeps them and builds below their last nets
set_dont_touch [get_cells $trunk_buffers]
set_dont_touch [get_nets $trunk_nets]
puts "cts: trunks of [expr {$trunk_stages + 1}] buffers from y [format %.1f $trunk_top] to [format %.1f $trunk_bottom] um at x [format %.1f $channel_x] um"
detailed_placement

# Build one tree below each trunk, macros and flops balanced together
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
estimate_parasitics -placement
# Set the clock gates among their flops, where a grade asks for it
if {[info exists cts_gate_placement]} {
  source $cts_gate_placement
}
set cts_options {}
if {$cts_buffer_distance ne ""} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size {*}$cts_options

# Read the constraints again so that the port budgets follow the tree
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $mode_sdc($mode)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# Repair setup and then hold in every mode and corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Join the supply pins of the cells that this stage added
global_connect

write_db $layout_dir/5_cts.odb
write_def $layout_dir/5_cts.def

# Report the tree and the timing after it
estimate_parasitics -placement
file delete $report_dir/cts_scenes.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/cts_hold.rpt
foreach scene [concat slow fast {*}[lmap mode [lrange $modes 1 end] {list ${mode}_slow ${mode}_fast}]] {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 >> $report_dir/cts_scenes.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 >> $report_dir/cts_scenes.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
