# Routed clock balance of the 120 MHz grade

# Mean late arrival over a list of clock pins at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Largest slew at a list of clock pins at the slow corner
proc max_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# Extract the routed wires at the slow corner
set balance_spef $report_dir/routed_balance_slow.spef
extract_parasitics -ext_model_file $rc_rules(slow)
write_spef $balance_spef
read_spef -corner slow $balance_spef
file delete $balance_spef

# Group the clock pins of clk's registers and SRAMs by the leaf net that drives them
set leaf_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set all_pins [concat {*}[dict values $leaf_pins]]
set target [mean_arrival $all_pins]
set slew_cap [max_slew $all_pins]
set arrivals [lmap pin $all_pins {get_property $pin arrival_max_rise}]
puts "routed balance: [llength $all_pins] clock pins of clk on [dict size $leaf_pins] leaf nets, from [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns, mean [format %.3f $target] ns, slew up to [format %.3f $slew_cap] ns"

# Resize the tree buffer at the root of each leaf whose pins arrive far from the mean, to the size that
# brings them nearest it without a clock pin's slew over the largest that the tree already has.
# The gated branches of the smoothing filter end late and the free branches of the control early.
set block [ord::get_db_block]
set resized {}
dict for {net pins} $leaf_pins {
  set before [mean_arrival $pins]
  if {abs($before - $target) <= $routed_balance_threshold} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  if {[llength $driver] != 1 || [[$block findInst [get_full_name $driver]] isDoNotTouch]} {
    continue
  }
  set present [get_property $driver ref_name]
  if {$present ni $routed_balance_sizes} {
    continue
  }
  set best_cell $present
  set best_error [expr {abs($before - $target)}]
  foreach cell $routed_balance_sizes {
    replace_cell [get_full_name $driver] $cell
    if {[max_slew $pins] > $slew_cap} {
      continue
    }
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$error < $best_error} {
      set best_cell $cell
      set best_error $error
    }
  }
  replace_cell [get_full_name $driver] $best_cell
  if {$best_cell ne $present} {
    lappend resized [get_full_name $driver]
    puts "routed balance: $net, [llength $pins] pins, [format %+.3f [expr {$before - $target}]] ns to [format %+.3f [expr {[mean_arrival $pins] - $target}]] ns, $present to $best_cell"
  }
}
set arrivals [lmap pin $all_pins {get_property $pin arrival_max_rise}]
puts "routed balance: [llength $resized] leaf drivers resized, clk pins from [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns before routing them again"

# Legalize the resized buffers with every other cell locked, and route their nets again
if {[llength $resized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -start_incremental
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0
}
