# Floorplan stage

set stage_name floorplan
set stage_input ""
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the macro and the cell area as it will be after the scan swap
set sram [$db findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
array set twin $scan_map
set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  lassign [scan_kind [$master getName]] kind drive
  if {[info exists twin($kind)]} {
    set scan_master [$db findMaster [string map [list __${kind}_ __$twin($kind)_] [$master getName]]]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$cell_area_override ne ""} {
  set cell_area $cell_area_override
}
puts "floorplan: $macro_count macros of [format %.2f $macro_width] x [format %.2f $macro_height] um"
puts "floorplan: [format %.0f $cell_area] um2 of cells after the scan swap"

# Size the die for the starting utilization, taps included, at the aspect ratio
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set side_space [expr {ceil($corridor / $site_width) * $site_width}]
set end_space [expr {ceil($end_margin / $row_height) * $row_height}]
set blocked [expr {$macro_count * ($macro_width + $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set placeable [expr {$cell_area / ($target_utilization - $tap_area_share)}]
set a $aspect_ratio
set b [expr {-(2 * $end_space + 2 * $aspect_ratio * $side_space)}]
set c [expr {4 * $side_space * $end_space - $blocked - $placeable}]
set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_width [expr {$width - 2 * $side_space}]
set minimum_core [expr {2 * $macro_width + $central_channel_min}]
if {$core_width < $minimum_core} {
  puts "floorplan: widened the core from [format %.1f $core_width] um to fit the central channel"
  set core_width $minimum_core
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_x [expr {$core_width + 2 * $side_space}]
set die_y [expr {$aspect_ratio * $die_x}]
if {$die_width ne ""} {
  set die_x $die_width
  set core_width [expr {floor(($die_x - 2 * $side_space) / $site_width) * $site_width}]
}
if {$die_height ne ""} {
  set die_y $die_height
}
set core_height [expr {floor(($die_y - 2 * $end_space) / $row_height) * $row_height}]
set die_y [expr {$core_height + 2 * $end_space}]
set die_x [expr {$core_width + 2 * $side_space}]
puts "floorplan: die [format %.2f $die_x] x [format %.2f $die_y] um, central channel [format %.1f [expr {$core_width - 2 * $macro_width}]] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $side_space $end_space [expr {$side_space + $core_width}] [expr {$end_space + $core_height}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macro columns
source $flow_dir/macros.tcl

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap the flops for scan flops
scan_swap

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
