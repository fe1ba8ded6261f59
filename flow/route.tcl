# Routing stage

set stage_name route
set stage_input 5_cts
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# Route globally with capacity held back on the crowded lower layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
global_route -congestion_report_file $report_dir/route_congestion.rpt

# Protect long nets with diodes and repair what the routes cost.
# Diodes alone, because the load gates that the repair can also hang on a net broke the slew limit on clock nets.
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_margin -diode_only
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0

# Repair the routed wires' antennas with diodes before the timing rounds, so that those see the diodes' load.
# Diodes hung on long nets after the rounds had taken them up to 2% over the slew limit at sign-off.
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $routed_antenna_margin -diode_only
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0

# Repair timing on extracted wires, routing again after each round.
# The slew margin equals the placement's, because sign-off read up to 13% more slew than the rounds
# at the far end of long nets that carry diodes.
# The setup margin covers the rounds' selective extraction, which read 0.2 ns better than sign-off.
# A grade's settings can name a repair of its own to run instead.
if {[info exists routed_timing_repair]} {
  source $routed_timing_repair
} else {
  repair_routed_timing -extract_args [list -ext_model_file $rc_rules(slow)] \
    -design_args [list -slew_margin $routed_slew_margin] \
    -setup_margin $routed_setup_margin -hold_margin $hold_margin -skip_antennas
}

# Repair the antennas of the rounds' new wires with diodes, and route them.
# The margin is small, because diodes here come after the last slew repair, and with a margin of 50%
# 2,552 of them took 23 SRAM address pins over the slew limit. No bridges, because sign-off's check
# gave no credit for the driver's diffusion on a net that a met4 bridge had lifted.
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $routed_antenna_margin -diode_only
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0
check_antennas -report_file $report_dir/route_antenna.rpt

# Fill the rows and join the new cells to the grid
filler_placement [concat $decap_masters $fill_masters]
global_connect

write_db $layout_dir/6_route.odb
write_def $layout_dir/6_route.def

# Extract each corner with its own rules and time the routed layout
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $layout_dir/6_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/6_route_$corner.spef
  foreach mode [lrange $modes 1 end] {
    read_spef -corner ${mode}_$corner $layout_dir/6_route_$corner.spef
  }
}
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/route_hold.rpt
file delete $report_dir/route_scenes.rpt
foreach scene [concat slow fast {*}[lmap mode [lrange $modes 1 end] {list ${mode}_slow ${mode}_fast}]] {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 >> $report_dir/route_scenes.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 >> $report_dir/route_scenes.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
