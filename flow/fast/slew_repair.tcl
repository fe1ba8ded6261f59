# Routed slew repair of the 120 MHz grade

# Extract the routed wires at the slow corner, as sign-off does
source $flow_dir/fast/openrcx.tcl
source $flow_dir/fast/reroute.tcl
read_openrcx_spef slow

# Largest slew at the loads of a net at the slow corner
proc load_slew {net} {
  set slews [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_property $pin slew_max}]
  if {![llength $slews]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$slews]
}

# Measure every signal net's load slew with the functional mode's inputs held, then with them free, and take the
# larger. A held net shows no slew to the timer, and so to the repairs, although sign-off checks it. The route
# stage's repairs time on the layout tool's extraction, which reads less slew than sign-off's on long nets, and the antenna
# diodes come after them: in the release 1.2 run a repair net with a diode reached 0.764 ns at sign-off. Every
# net over the limit on sign-off's extraction is repaired here.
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
  set slew [tcl::mathfunc::max $held [load_slew $net]]
  if {$slew > $routed_slew_limit} {
    lappend slow_nets $net
  }
}
puts "slew repair: [llength $slow_nets] nets over [format %.2f $routed_slew_limit] ns at ss"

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

# Legalize the resized cells and route their nets again
if {[llength $resized]} {
  reroute_changed $resized $report_dir/slew_repair_drc.rpt
  check_antennas -report_file $report_dir/antenna_check.rpt
}
