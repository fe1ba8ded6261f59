# Power grid

set stage_name pdn
set stage_input 2_pins
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Join the supply pins of cells and macros
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Build the core grid, met5 straps running out to the west and east edges
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each macro's met4 supply pins to the met5 straps over it
define_pdn_grid -name sram -macro -cells $sram_master -starts_with POWER -halo $macro_halo -grid_over_pg_pins
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Feed the met5 straps at their west and east ends
set die [$block getDieArea]
set feeds [open $report_dir/power_sources.txt w]
set half [expr {round($feed_size * $dbu / 2)}]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
        continue
      }
      set y_low [$wire yMin]
      set y_high [$wire yMax]
      set layer [$wire getTechLayer]
      foreach x_low [list [$die xMin] [expr {[$die xMax] - 2 * $half}]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_low $y_low [expr {$x_low + 2 * $half}] $y_high
        $bpin setPlacementStatus FIRM
        puts $feeds [format "%s met5 %.3f %.3f" $net_name [expr {double($x_low + $half) / $dbu}] [expr {double($y_low + $y_high) / 2 / $dbu}]]
        incr count
      }
    }
  }
  puts "pdn: $net_name fed at $count strap ends"
  if {$count == 0} {
    error "pdn: no met5 strap of $net_name reaches both edges"
  }
}
close $feeds

write_db $layout_dir/3_pdn.odb
write_def $layout_dir/3_pdn.def
