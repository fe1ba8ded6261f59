# Clock tree stage

set stage_name cts
set stage_input 4_place
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Build one tree for each clock from its north pin, macros and flops balanced together
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size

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
