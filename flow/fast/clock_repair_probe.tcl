# Probe of the layout tool's own routed clock tree repair on the grade's final layout
#
# Times the final layout on OpenROAD's extraction, lets repair_clock_tree even out the routed trees (rerouting and
# extracting each round), and times it again. The result is written beside the probe's log and never taken into the
# grade: the probe only tells whether the tool's repair narrows the routed skew of clk within the timing checks.
# PROBE_TIMING = no_timing has the rounds judged by skew alone.

set stage_name antenna
set stage_input final
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $flow_dir/fast/openrcx.tcl
source $flow_dir/fast/routed_checks.tcl
set balance_setup_margin $clock_balance_setup_margin

# Earliest and latest clock pin of the registers of clk, without the clock gates
proc register_spread {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [string match *dlclkp* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "clock repair probe: no register clock pin of clk"
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  return [format "%d register clock pins of clk from %.3f to %.3f ns (%.3f ns) at ss" [llength $arrivals] $first $last \
    [expr {$last - $first}]]
}

# Walk a register's clock path up to the port, printing each cell's place and the arrival at the pin that it drives
proc clock_path {register_pin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set iterm [$block findITerm [get_full_name $register_pin]]
  puts "clock repair probe: clock path of [get_full_name $register_pin], from the register up"
  while {$iterm ne "NULL" && $iterm ne ""} {
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] arrival_max_rise]
    if {$driver eq ""} {
      puts [format "  %.3f ns at %s, from the port" $arrival $pin_name]
      return
    }
    set cell [$driver getInst]
    lassign [$cell getLocation] x y
    puts [format "  %.3f ns at %s, driven by %s (%s) at %.0f %.0f um" $arrival $pin_name [$cell getName] \
      [[$cell getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set iterm ""
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set iterm $pin
      }
    }
  }
}
proc extreme_pins {} {
  set timed {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [string match *dlclkp* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "clk"} {
      lappend timed [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  set timed [lsort -real -index 1 $timed]
  return [list [lindex $timed 0 0] [lindex $timed end 0]]
}

set timing [setting PROBE_TIMING timing]
if {$timing ni {timing no_timing}} {
  error "clock repair probe: PROBE_TIMING must be timing or no_timing, not '$timing'"
}
read_openrcx_spefs {slow fast}
puts "clock repair probe: before, [checks_text [timing_checks]] on OpenROAD's extraction"
puts "clock repair probe: before, [register_spread]"
if {$timing eq "timing"} {
  foreach pin [extreme_pins] {
    clock_path $pin
  }
}
set options [list -max_skew $clock_balance_aim -extract_args [list -ext_model_file $rc_rules(slow)] -rounds 3 -more_rounds]
if {$timing eq "no_timing"} {
  lappend options -no_timing
}
repair_clock_tree {*}$options
read_openrcx_spefs {slow fast}
puts "clock repair probe: after ($timing), [checks_text [timing_checks]] on OpenROAD's extraction"
puts "clock repair probe: after ($timing), [register_spread]"
write_db $layout_dir/probe_$timing.odb
