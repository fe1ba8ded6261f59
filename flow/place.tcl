# Placement stage

set stage_name place
set stage_input 3_pdn
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Keep global placement out of the macro channels, which only buffers may still use.
# Logic there talks to the central channel across the columns' inner edges, and the
# channels' horizontal tracks at those edges cannot carry it.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend boxes [$inst getBBox]
  }
}
set blockages 0
foreach upper $boxes {
  foreach lower $boxes {
    if {[$upper xMin] != [$lower xMin] || [$lower yMax] >= [$upper yMin]} {
      continue
    }
    if {[$upper yMin] - [$lower yMax] > round(2 * ($macro_halo + $macro_channel_min) * $dbu)} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
    $blockage setSoft
    incr blockages
  }
}
puts "place: $blockages macro channels kept free of logic"

# Place globally, timing driven, without scan wiring
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set place_options [list -timing_driven -density $place_density -random_seed $place_seed]
if {$place_routability} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options

# Stitch the scan chains and buffer scan_en
scan_stitch

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement
check_placement -verbose

# Join the supply pins of the cells that this stage added
global_connect

write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog $layout_dir/4_place.v

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -corner slow -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 3 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

# Check that global routing ends without overflow
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt

# Count the routing cells left over capacity
set congested 0
if {[file exists $report_dir/place_congestion.rpt]} {
  set file [open $report_dir/place_congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "place: global route leaves $congested routing cells over capacity"
