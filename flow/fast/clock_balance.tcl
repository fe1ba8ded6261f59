# Clock balance of the 120 MHz grade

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

# Give an instance the cell of a list that brings its leaf's pins nearest the target, without a slew over the cap.
# The first cell given is kept where no other passes.
proc best_cell {instance cells pins target slew_cap} {
  set best_cell [lindex $cells 0]
  set best_error ""
  foreach cell $cells {
    replace_cell $instance $cell
    estimate_parasitics -placement
    if {[max_slew $pins] > $slew_cap} {
      continue
    }
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_cell $cell
      set best_error $error
    }
  }
  replace_cell $instance $best_cell
  estimate_parasitics -placement
  return $best_cell
}

# Group the clock pins of clk's registers and SRAMs by the leaf net that drives them
estimate_parasitics -placement
set leaf_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set all_pins [concat {*}[dict values $leaf_pins]]
set target [mean_arrival $all_pins]
set arrivals [lmap pin $all_pins {get_property $pin arrival_max_rise}]
set slew_cap $clock_balance_max_slew
puts "clock balance: [llength $all_pins] clock pins of clk on [dict size $leaf_pins] leaf nets, from [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns, mean [format %.3f $target] ns, slew up to [format %.3f [max_slew $all_pins]] ns"

# Resize the tree's own buffer at the root of each leaf that is early or late, keeping its clock pins' slew
# under a cap at ss on placement wires, since sign-off holds clock pins to 150 ps at tt on routed ones. The ungated branches reach their flops earlier than the branches
# behind the clock gates, and the resizing steps are smaller than one added buffer.
set resized 0
dict for {net pins} $leaf_pins {
  set before [mean_arrival $pins]
  if {abs($before - $target) <= $clock_balance_threshold} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  if {[llength $driver] != 1 || [[[ord::get_db_block] findInst [get_full_name $driver]] isDoNotTouch]
      || [get_property $driver ref_name] ni $clock_balance_sizes} {
    continue
  }
  set present [get_property $driver ref_name]
  set cell [best_cell [get_full_name $driver] [concat $present [lsearch -all -inline -not -exact $clock_balance_sizes $present]] $pins $target $slew_cap]
  incr resized
  puts "clock balance: $net, [llength $pins] pins, [format %+.3f [expr {$before - $target}]] ns to [format %+.3f [expr {[mean_arrival $pins] - $target}]] ns by its driver as $cell"
}

# Delay each leaf still early by more than half a buffer by one at its root
set balanced {}
dict for {net pins} $leaf_pins {
  set before [mean_arrival $pins]
  if {$before > $target - $clock_balance_buffer_threshold} {
    continue
  }
  set buffer [insert_buffer -net $net -buffer_cell [lindex $clock_balance_buffers 0] -buffer_name clock_balance -net_name clock_balance]
  set cell [best_cell [get_full_name $buffer] $clock_balance_buffers $pins $target $slew_cap]
  lappend balanced [get_full_name $buffer]
  puts "clock balance: $net, [llength $pins] pins, [format %+.3f [expr {$before - $target}]] ns to [format %+.3f [expr {[mean_arrival $pins] - $target}]] ns by an added $cell"
}

# Keep the balance buffers through the repairs
if {[llength $balanced]} {
  set_dont_touch [get_cells $balanced]
}
set arrivals [lmap pin $all_pins {get_property $pin arrival_max_rise}]
puts "clock balance: $resized leaf drivers resized, [llength $balanced] leaves delayed, clk pins from [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns"
