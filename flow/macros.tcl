# Macro placement

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Step the macros at a whole number of routing cells
set pitch [expr {ceil(($macro_height + $macro_channel_min) / $route_grid) * $route_grid}]
set row_count [llength $macro_rows]
set stack [expr {($row_count - 1) * $pitch + $macro_height}]

# Put the first top edge just above a routing cell line, the stack centred
set centred_top [expr {($core_top + $core_bottom + $stack) / 2.0}]
set first_top [expr {floor(($centred_top - [lindex $macro_top_offset_range 0]) / $route_grid) * $route_grid + $macro_top_offset}]
puts "macros: pitch [format %.2f $pitch] um, channel [format %.2f [expr {$pitch - $macro_height}]] um, first top edge at [format %.3f $first_top] um"

# Find the macros by master and map them to their slots by name
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {(src|luma|energy|smooth)(\d)} [$inst getName] -> kind number]} {
    error "macros: [$inst getName] fits no slot"
  }
  set slot_inst($kind$number) $inst
}

set row 0
foreach pair $macro_rows {
  set top [expr {$first_top - $row * $pitch}]
  set bottom [expr {$top - $macro_height}]
  foreach slot $pair side {west east} {
    if {![info exists slot_inst($slot)]} {
      error "macros: no macro for slot $slot"
    }
    set inst $slot_inst($slot)
    if {$side eq "west"} {
      set left $core_left
    } else {
      set left [expr {$core_right - $macro_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $macro_orient($side) -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {abs([$box xMin] - round($left * $dbu)) > 1 || abs([$box yMin] - round($bottom * $dbu)) > 1} {
      error "macros: [$inst getName] landed at [$box xMin] [$box yMin]"
    }
    unset slot_inst($slot)
  }
  incr row
}
if {[array size slot_inst] > 0} {
  error "macros: unplaced [array names slot_inst]"
}
