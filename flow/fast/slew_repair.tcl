# Routed slew repair of the 120 MHz grade

# Extract the routed wires at the slow corner
set repair_spef $report_dir/slew_repair_slow.spef
extract_parasitics -ext_model_file $rc_rules(slow)
write_spef $repair_spef
read_spef -corner slow $repair_spef
file delete $repair_spef

# Largest slew at the loads of a net at the slow corner
proc load_slew {net} {
  set slews [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_property $pin slew_max}]
  if {![llength $slews]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$slews]
}

# Measure every signal net's load slew with the functional mode's inputs held, then with them free.
# A held net shows no slew to the timer, and so to the repairs, although sign-off checks it. Only the nets whose
# slew the held inputs hide are repaired here, since the route stage repairs the rest with its own margin.
set block [ord::get_db_block]
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    lappend signal_nets [get_nets [$net getName]]
  }
}
set_mode func
set held_slew [lmap net $signal_nets {load_slew $net}]
foreach {port value} $routed_slew_held_ports {
  unset_case_analysis [get_ports $port]
}
set slow_nets {}
foreach net $signal_nets held $held_slew {
  set slew [load_slew $net]
  if {$slew > $routed_slew_limit && $slew > $held + 0.001} {
    lappend slow_nets $net
  }
}
puts "slew repair: [llength $slow_nets] nets that the held inputs hide are over [format %.2f $routed_slew_limit] ns at ss"

# Give each such net's driver the smallest larger size of its cell that brings the slew under the limit
set resized {}
foreach net $slow_nets {
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[llength $driver] != 1 || [[$block findInst [get_full_name $driver]] isDoNotTouch]} {
    puts "slew repair: [get_full_name $net] has no driver that can be resized"
    continue
  }
  set present [get_property $driver ref_name]
  if {![regexp {^(.*)_(\d+)$} $present -> family size]} {
    continue
  }
  set before [load_slew $net]
  set sizes [lsort -integer [lmap cell [get_lib_cells */${family}_*] {
    expr {[regexp "^${family}_(\\d+)\$" [get_property $cell name] -> drive] && $drive > $size ? $drive : [continue]}
  }]]
  set chosen $present
  foreach drive [lsort -unique -integer $sizes] {
    replace_cell [get_full_name $driver] ${family}_$drive
    set chosen ${family}_$drive
    if {[load_slew $net] <= $routed_slew_limit} {
      break
    }
  }
  lappend resized [get_full_name $driver]
  puts "slew repair: [get_full_name $net] [format %.3f $before] ns to [format %.3f [load_slew $net]] ns, $present to $chosen"
}

# Hold the inputs again
foreach {port value} $routed_slew_held_ports {
  set_case_analysis $value [get_ports $port]
}
set_mode [lindex $modes 0]

# Legalize the resized cells with every other cell locked, and route their nets again
if {[llength $resized]} {
  remove_fillers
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
  detailed_route -output_drc $report_dir/slew_repair_drc.rpt -verbose 0
  filler_placement [concat $decap_masters $fill_masters]
  global_connect
  check_antennas -report_file $report_dir/antenna_check.rpt
}
