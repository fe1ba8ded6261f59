# Routed clock balance of the 120 MHz grade

# Extract the routed wires at the slow corner
set balance_spef $report_dir/clock_balance_slow.spef
extract_parasitics -ext_model_file $rc_rules(slow)
write_spef $balance_spef
read_spef -corner slow $balance_spef
file delete $balance_spef
set_mode func

# Map the tree of clk below its trunk: each clock buffer or gate with the clock cells and the register and SRAM
# clock pins that it drives
set block [ord::get_db_block]
proc clock_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return ""
}
proc is_clock_cell {inst} {
  return [regexp {__(clkbuf|clkdlybuf4s\d+|s?dlclkp)_} [[$inst getMaster] getName]]
}
array unset children
array unset direct
array unset depth
set start_net [$block findNet clk]
set queue [list [list $start_net 0]]
set order {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set name [$inst getName]
    if {[is_clock_cell $inst] && [[$pin getMTerm] getName] in {A CLK}} {
      set output [clock_output $inst]
      if {$output eq ""} {
        continue
      }
      set depth($name) $level
      lappend order $name
      set children($name) {}
      set direct($name) {}
      lappend queue [list $output [expr {$level + 1}]]
      set parent_of([$output getName]) $name
    }
  }
  # Record each cell's loads on its own output net
  if {[info exists parent_of([$net getName])]} {
    set owner $parent_of([$net getName])
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_clock_cell $inst] && [[$pin getMTerm] getName] in {A CLK}} {
        lappend children($owner) [$inst getName]
      } elseif {[[$inst getMaster] isSequential] || [$inst isBlock]} {
        lappend direct($owner) [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$pin getMTerm] getName]"]]
      }
    }
  }
}
proc all_sinks {name} {
  set found $::direct($name)
  foreach child $::children($name) {
    lappend found {*}[all_sinks $child]
  }
  return $found
}
array unset sinks_of
foreach name $order {
  set sinks_of($name) [all_sinks $name]
}
set all [all_sinks [lindex $order 0]]
puts "clock balance: [llength $order] clock cells over [llength $all] clock pins of clk"

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc largest_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}
proc spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Size the cells from the top of the tree down, one step at a time. A cell that drives the latest pins goes a size
# up, and one that drives the earliest a size down or, at its smallest size, gets a delay cell ahead of it. A step
# stands only where it narrows the spread of all pins. A cell whose own pins' slew is over the aim goes a size up
# first, where that keeps the spread. No step takes a pin's slew over the aim. The trunk and the cells above many pins keep
# their sizes, because a step there moves whole branches and takes long to time.
set resized {}
lassign [spread $all] earliest latest
puts "clock balance: clock pins of clk arrive from [format %.3f $earliest] to [format %.3f $latest] ns at ss"
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set steps 0
  foreach name $order {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match *clk_trunk* $name] && ![string match clkbuf_* $name] || ![regexp {^(.*_)(\d+)$} $master -> family drive]} {
      continue
    }
    set pins $sinks_of($name)
    if {![llength $pins] || [llength $pins] > $clock_balance_most_pins || ![dict exists $clock_balance_sizes $family]} {
      continue
    }
    set drives [dict get $clock_balance_sizes $family]
    set index [lsearch -exact $drives $drive]
    lassign [spread $pins] first last
    set sharpen [expr {[llength $direct($name)] && [largest_slew $direct($name)] > $clock_balance_slew}]
    set late_cell [expr {($sharpen || $last > $latest - $clock_balance_window) && $index < [llength $drives] - 1}]
    set early_cell [expr {!$late_cell && $first < $earliest + $clock_balance_window}]
    if {!$late_cell && !$early_cell} {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0

    # Try a size step first
    if {$late_cell || $index > 0} {
      set next $family[lindex $drives [expr {$late_cell ? $index + 1 : $index - 1}]]
      set slew [largest_slew $pins]
      $inst swapMaster [[ord::get_db] findMaster $next]
      lassign [spread $all] new_earliest new_latest
      set new_slew [largest_slew $pins]
      set narrower [expr {$new_latest - $new_earliest < $latest - $earliest - 0.001}]
      if {$sharpen} {
        set better [expr {$new_slew < $slew && $new_latest - $new_earliest <= $latest - $earliest + 0.001}]
      } else {
        set better $narrower
      }
      if {$better && ($new_slew <= $clock_balance_slew || $new_slew <= $slew)} {
        dict set resized $name 1
        incr steps
        lassign [spread $all] earliest latest
        $inst setDoNotTouch $kept
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setDoNotTouch $kept

    # Else hold back an early leaf by a delay cell ahead of it, the smallest delay that narrows the spread
    if {!$early_cell || ![llength $direct($name)]} {
      continue
    }
    set input [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]
    lassign [[$inst findITerm $input] getAvgXY] found x y
    set dbu [$block getDefUnits]
    foreach cell $clock_balance_delays {
      begin_trial
      set delay [insert_buffer -buffer_cell $cell -load_pins [list [get_pins [string map {[ \\[ ] \\]} $name]/$input]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_balance -net_name clk_balance]
      lassign [spread $all] new_earliest new_latest
      if {$new_latest - $new_earliest < $latest - $earliest - 0.001} {
        end_trial -keep
        dict set resized [get_full_name $delay] 1
        incr steps
        lassign [spread $all] earliest latest
        break
      }
      end_trial -undo
    }
  }
  puts "clock balance: round [expr {$round + 1}], $steps cells resized, clock pins arrive from [format %.3f $earliest] to [format %.3f $latest] ns"
  if {$steps == 0} {
    break
  }
}
set resized [dict keys $resized]
puts "clock balance: [llength $resized] clock cells resized"

# Report the earliest and the latest clock pins with their drivers
set timed [lsort -real -index 1 [lmap pin $all {list $pin [get_property $pin arrival_max_rise]}]]
foreach entry [concat [lrange $timed 0 4] [lrange $timed end-4 end]] {
  lassign $entry pin late
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  puts "clock balance: [format %.3f $late] ns, slew [format %.3f [get_property $pin slew_max]] ns, [get_full_name $pin] from [get_full_name $driver] ([get_property $driver ref_name])"
}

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
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $routed_antenna_margin -diode_only
  detailed_route -output_drc $report_dir/clock_balance_drc.rpt -verbose 0
  filler_placement [concat $decap_masters $fill_masters]
  global_connect
  check_antennas -report_file $report_dir/antenna_check.rpt
}
set_mode [lindex $modes 0]
