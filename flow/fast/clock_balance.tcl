# Routed clock balance of the 120 MHz grade
#
# Sizes the clock cells of clk on the routed wires, as OpenROAD's extractor reads them, and routes the changed nets
# again after each pass. The next pass starts from a fresh extraction of the rerouted layout, so that what rerouting
# moves is balanced too.

source $flow_dir/fast/openrcx.tcl
source $flow_dir/fast/reroute.tcl
source $flow_dir/fast/routed_checks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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
proc sta_pin {inst mterm} {
  return [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$mterm"]]
}

# Map the tree of clk: each clock buffer or gate, with the clock cells and the register and SRAM clock pins that
# it drives, in order from the root
proc map_tree {} {
  global block children direct order
  array unset children
  array unset direct
  set order {}
  set owner_of {}
  set queue [list [$block findNet clk]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set owner [expr {[dict exists $owner_of [$net getName]] ? [dict get $owner_of [$net getName]] : ""}]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set mterm [[$pin getMTerm] getName]
      if {[is_clock_cell $inst] && $mterm in {A CLK}} {
        set output [clock_output $inst]
        if {$output eq ""} {
          continue
        }
        set name [$inst getName]
        lappend order $name
        set children($name) {}
        set direct($name) {}
        dict set owner_of [$output getName] $name
        lappend queue $output
        if {$owner ne ""} {
          lappend children($owner) $name
        }
      } elseif {$owner ne "" && ([[$inst getMaster] isSequential] || [$inst isBlock])} {
        lappend direct($owner) [sta_pin $inst $mterm]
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

proc subtree {name} {
  set found [list $name]
  foreach child $::children($name) {
    lappend found {*}[subtree $child]
  }
  return $found
}

# Each leaf's earliest and latest clock pin stand for all its pins, which keeps each trial's timing short
proc sample_pins {pins} {
  set timed [lsort -real -index 1 [lmap pin $pins {list $pin [get_property $pin arrival_max_rise]}]]
  if {[llength $timed] < 3} {
    return [lmap entry $timed {lindex $entry 0}]
  }
  return [list [lindex $timed 0 0] [lindex $timed end 0]]
}

# The earliest and the latest arrival of a set of pins, with every arrival
proc measure {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $arrivals]
}
# How far the arrivals reach into the window at either end of a spread
proc crowding {arrivals first last} {
  set low [expr {$first + $::clock_balance_window}]
  set high [expr {$last - $::clock_balance_window}]
  set sum 0.0
  foreach arrival $arrivals {
    if {$arrival < $low} {
      set sum [expr {$sum + $low - $arrival}]
    } elseif {$arrival > $high} {
      set sum [expr {$sum + $arrival - $high}]
    }
  }
  return $sum
}
# A step stands where it narrows the spread, or keeps it and draws pins out of the windows at its ends. The second
# lets the balance move one of several branches that tie near an end.
proc better {before after} {
  lassign $before first last arrivals
  lassign $after new_first new_last new_arrivals
  set spread [expr {$last - $first}]
  set new_spread [expr {$new_last - $new_first}]
  if {$new_spread < $spread - 0.001} {
    return 1
  }
  return [expr {$new_spread <= $spread + 0.0005 &&
    [crowding $new_arrivals $first $last] < [crowding $arrivals $first $last] - 0.001}]
}
proc largest_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}
proc spread_text {state} {
  lassign $state first last
  return "from [format %.3f $first] to [format %.3f $last] ns ([format %.3f [expr {$last - $first}]] ns)"
}

# A step stands only where it keeps every check within its margin or above where the pass found it
proc keeps_timing {} {
  return [expr {![llength [missed_checks $::pass_checks [timing_checks]]]}]
}

# Take the routed repair's setup margin, unless the grade gives the balance its own
set balance_setup_margin [expr {[info exists clock_balance_setup_margin] ? $clock_balance_setup_margin : $routed_setup_margin}]

# Record each clock gate's master
set gate_family sky130_fd_sc_hd__sdlclkp_
set gate_masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    dict set gate_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Passes: extract, size the cells from the top of the tree down, route the changed nets again.
# Within a pass, a cell that drives the latest pins goes a size up, and one that drives the earliest a size down or,
# at its smallest size and where it drives clock pins, gets a delay cell ahead of it. A cell whose own pins' slew is over the aim goes a size up
# first, where that keeps the spread. No step takes a pin's slew over the aim. The trunk and the cells above many
# pins keep their sizes, because a step there moves whole branches and takes long to time.
# Every step and, on a fresh extraction at both corners, every routed pass must keep setup, the clock-gating checks
# and hold within their margins, since sizing a gate moves its own enable's check and the hold of its flops. A check
# that was already under its margin must not fall further, within a tolerance for the routed passes. A routed pass
# that misses is taken back whole.
set_mode func
set all_resized {}
read_openrcx_spefs {slow fast}
set checks [timing_checks]
set start_checks $checks
puts "clock balance: before the passes, [checks_text $checks] on OpenROAD's extraction"
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  map_tree
  set all {}
  array unset sinks_of
  array unset samples_of
  foreach name $order {
    set sinks_of($name) [all_sinks $name]
    set samples_of($name) [sample_pins $direct($name)]
    lappend all {*}$samples_of($name)
  }
  array unset own_samples
  foreach name $order {
    set own_samples($name) [concat {*}[lmap cell [subtree $name] {set samples_of($cell)}]]
  }
  set state [measure [concat {*}[lmap name $order {set direct($name)}]]]
  puts "clock balance: pass $pass, [llength $order] clock cells, clock pins of clk arrive [spread_text $state] at ss"
  if {[lindex $state 1] - [lindex $state 0] <= $clock_balance_aim} {
    break
  }
  set state [measure $all]
  set start_state $state
  set resized {}
  set trials 0
  set pass_checks $checks

  # Open the pass, so that its routed timing can take it back, and its steps within it
  begin_trial
  # The last pass only sizes, since a delay cell's new nets have no wires until they are routed, and routed they
  # moved a leaf by up to 0.19 ns from its estimate, which no later pass would mend
  set last_pass [expr {$pass == $clock_balance_passes}]
  begin_trial
  for {set round 0} {$round < $clock_balance_rounds && $trials < $clock_balance_trials} {incr round} {
    set steps 0
    foreach name $order {
      if {$trials >= $clock_balance_trials} {
        break
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[string match *clk_trunk* $name] && ![string match clkbuf_* $name] || ![regexp {^(.*_)(\d+)$} $master -> family drive]} {
        continue
      }
      set pins $sinks_of($name)
      if {![llength $pins] || [llength $pins] > $clock_balance_most_pins || ![llength $own_samples($name)]} {
        continue
      }
      lassign $state earliest latest
      lassign [measure $own_samples($name)] first last

      # A delay cell of an earlier pass steps along the ladder of delays: a shorter one where its leaf came out late
      # once routed, a longer one where it is still early
      set rung [lsearch -exact $clock_balance_delays $master]
      if {[string match clk_balance* $name] && $rung >= 0} {
        set late [expr {$last > $latest - $clock_balance_window}]
        set next [lindex $clock_balance_delays [expr {$late ? $rung - 1 : $rung + 1}]]
        if {$next eq "" || !$late && $first >= $earliest + $clock_balance_window} {
          continue
        }
        incr trials
        $inst swapMaster [[ord::get_db] findMaster $next]
        set new_state [measure $all]
        if {[better $state $new_state] && [largest_slew $pins] <= $clock_balance_slew && [keeps_timing]} {
          dict set resized $name 1
          incr steps
          set state $new_state
        } else {
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
        continue
      }
      # Clock gates keep the kit's sizes of the scan gate, and no other cell takes a gate's place
      if {![dict exists $clock_balance_sizes $family] || [dict exists $gate_masters $name] && $family ne $gate_family} {
        continue
      }
      set drives [dict get $clock_balance_sizes $family]
      set index [lsearch -exact $drives $drive]
      set sharpen [expr {[llength $direct($name)] && [largest_slew $direct($name)] > $clock_balance_slew}]
      set late_cell [expr {($sharpen || $last > $latest - $clock_balance_window) && $index < [llength $drives] - 1}]
      set early_cell [expr {!$late_cell && $first < $earliest + $clock_balance_window}]
      if {!$late_cell && !$early_cell} {
        continue
      }
      set input [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]
      set input_pin [sta_pin $inst $input]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0

      # Try a size step first
      if {$late_cell || $index > 0} {
        incr trials
        set next $family[lindex $drives [expr {$late_cell ? $index + 1 : $index - 1}]]
        if {[[ord::get_db] findMaster $next] eq "NULL"} {
          error "clock balance: the kit has no $next"
        }
        set slew [largest_slew $pins]
        $inst swapMaster [[ord::get_db] findMaster $next]
        set new_state [measure $all]
        set new_slew [largest_slew $pins]
        if {$sharpen} {
          set accept [expr {$new_slew < $slew && [lindex $new_state 1] - [lindex $new_state 0] <= $latest - $earliest + 0.001}]
        } else {
          set accept [better $state $new_state]
        }
        if {$accept && ($new_slew <= $clock_balance_slew || $new_slew <= $slew) && [keeps_timing]} {
          dict set resized $name 1
          incr steps
          set state $new_state
          $inst setDoNotTouch $kept
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      $inst setDoNotTouch $kept
      lassign [[$inst findITerm $input] getAvgXY] found x y

      # Else hold back an early leaf by a delay cell ahead of it, the smallest delay that the balance takes
      if {!$early_cell || ![llength $direct($name)] || $last_pass} {
        continue
      }
      foreach cell $clock_balance_delays {
        incr trials
        begin_trial
        set delay [insert_buffer -buffer_cell $cell -load_pins [list $input_pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_balance -net_name clk_balance]
        set new_state [measure $all]
        if {[better $state $new_state] && [keeps_timing]} {
          end_trial -keep
          dict set resized [get_full_name $delay] 1
          incr steps
          set state $new_state
          break
        }
        end_trial -undo
        # A longer delay would only take the leaf further past the latest pins
        if {[lindex $new_state 1] > [lindex $state 1] + 0.0005} {
          break
        }
      }
    }
    puts "clock balance: pass $pass, round [expr {$round + 1}], $steps steps in $trials trials so far, sampled clock pins arrive [spread_text $state]"
    if {$steps == 0} {
      break
    }
  }
  # A pass that leaves the spread as it was is taken back whole, since routing its steps only risks the spread
  set resized [dict keys $resized]
  if {[lindex $state 1] - [lindex $state 0] > [lindex $start_state 1] - [lindex $start_state 0] - 0.005} {
    end_trial -undo
    end_trial -undo
    puts "clock balance: pass $pass narrowed the sampled spread by less than 5 ps, so its [llength $resized] steps are taken back"
    break
  }
  end_trial -keep
  puts "clock balance: pass $pass, [llength $resized] clock cells resized or added"
  reroute_changed $resized $report_dir/clock_balance_drc.rpt

  # Time the routed pass, and take it back with its wiring where it misses
  read_openrcx_spefs {slow fast}
  set new_checks [timing_checks]
  set missed [missed_checks $start_checks $new_checks $clock_balance_tolerance]
  puts "clock balance: pass $pass routed, [checks_text $new_checks] on OpenROAD's extraction"
  if {[llength $missed]} {
    end_trial -undo
    puts "clock balance: pass $pass left [join $missed {, }] under the margin, so its [llength $resized] steps are taken back"
    puts "clock balance: taken back, [checks_text [timing_checks]]"
    break
  }
  end_trial -keep
  set checks $new_checks
  lappend all_resized {*}$resized
}

# Check that every clock gate kept its master or took another of the scan gate's sizes
set gate_sizes [lmap drive [dict get $clock_balance_sizes $gate_family] {string cat $gate_family $drive}]
dict for {name master} $gate_masters {
  set present [[[$block findInst $name] getMaster] getName]
  if {$present ne $master && ($master ni $gate_sizes || $present ni $gate_sizes)} {
    error "clock balance: clock gate $name changed from $master to $present"
  }
}

# Report the routed spread on the last extraction, with the earliest and the latest clock pins and their drivers
map_tree
set every [concat {*}[lmap name $order {set direct($name)}]]
puts "clock balance: [llength [lsort -unique $all_resized]] clock cells resized or added; routed, the clock pins of clk arrive [spread_text [measure $every]] at ss"
puts "clock balance: [checks_text $checks] on OpenROAD's extraction"
set timed [lsort -real -index 1 [lmap pin $every {list $pin [get_property $pin arrival_max_rise]}]]
foreach entry [concat [lrange $timed 0 4] [lrange $timed end-4 end]] {
  lassign $entry pin late
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  puts "clock balance: [format %.3f $late] ns, slew [format %.3f [get_property $pin slew_max]] ns, [get_full_name $pin] from [get_full_name $driver] ([get_property $driver ref_name])"
}
check_antennas -report_file $report_dir/antenna_check.rpt
set_mode [lindex $modes 0]
