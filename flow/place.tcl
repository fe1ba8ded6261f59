# Placement stage

set stage_name place
set stage_input 3_pdn
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fence each macro's read registers in a strip above its dout1 pins.
# The read data arrives after the falling edge and the pin drives at most 28 fF,
# so the capture flop must stand at the pin and the long wire come after it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_height [expr {$read_fence_rows * $row_height}]
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
set fenced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes $box
  set region [odb::dbRegion_create $block read_[string map {. _} [$inst getName]]]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $fence_height}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop ne $inst && [[$flop getMaster] isSequential]} {
        $region addInst $flop
        incr fenced
      }
    }
  }
}
puts "place: $fenced read registers fenced at their macros' dout1 pins"

# Keep global placement out of the rest of the macro channels, which only buffers may still use.
# Logic there talks to the central channel across the columns' inner edges, and the
# channels' horizontal tracks at those edges cannot carry it.
set blockages 0
foreach upper $boxes {
  foreach lower $boxes {
    if {[$upper xMin] != [$lower xMin] || [$lower yMax] >= [$upper yMin]} {
      continue
    }
    if {[$upper yMin] - [$lower yMax] > round(2 * ($macro_halo + $macro_channel_min) * $dbu)} {
      continue
    }
    set bottom [expr {[$lower yMax] + $halo + $fence_height}]
    set blockage [odb::dbBlockage_create $block [$upper xMin] $bottom [$upper xMax] [$upper yMin]]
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

# Distribute the synchronized resets through trees by location
source $flow_dir/reset_tree.tcl
reset_trees

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports

# Repair slew with a margin, since routed wires came out up to 2% slower than the estimate
repair_design -case_ports -slew_margin $slew_margin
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
