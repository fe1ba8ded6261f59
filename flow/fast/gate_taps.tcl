# Routed taps of the clock gates

source $flow_dir/fast/openrcx.tcl
source $flow_dir/fast/reroute.tcl
source $flow_dir/fast/routed_checks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc sta_pin {inst mterm} {
  return [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$mterm"]]
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Find the inferred gates of clk and their flops
set_mode func
set clock_pins [all_registers -clock clk -clock_pins]
set clk_pin_names [dict create]
foreach pin $clock_pins {
  dict set clk_pin_names [get_full_name $pin] 1
}
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend pins [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $pins] && [llength $pins] <= $cts_cluster_size && [dict exists $clk_pin_names [get_full_name [lindex $pins 0]]]} {
    lappend gates [list $inst $pins]
  }
}

# Move each gate whose flops lie far from the mean to the clock net nearby that brings them nearest it
# A gate that a leaf buffer drives arrives a gate's delay after the flops beside it, and the tree builder does not
# see it. Nets within the radius arrive at different times, so a gate can take the one that suits it, below the
# same unit gate so that its clock stays the same. Each net takes a few gates at most, to keep its own flops where
# they are.
set balance_setup_margin [expr {[info exists clock_balance_setup_margin] ? $clock_balance_setup_margin : $routed_setup_margin}]
read_openrcx_spefs {slow fast}
set start_checks [timing_checks]
puts "gate taps: before, [checks_text $start_checks] on OpenROAD's extraction"
for {set round 1} {$round <= $gate_tap_rounds} {incr round} {
  set mean [mean_arrival $clock_pins]
  set taps {}
  set queue [list [list [$block findNet clk] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net owner
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {__clkbuf_} $master] && $pin eq "A"} {
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend queue [list $output $owner]
        if {![string match *_trunk* [$inst getName]]} {
          lassign [$inst getLocation] x y
          lappend taps [list $output [get_property [sta_pin $inst X] arrival_max_rise] $x $y $owner]
        }
      } elseif {[regexp {__sdlclkp_} $master] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] - 1 > $cts_cluster_size} {
          lappend queue [list $output [$inst getName]]
        }
      }
    }
  }
  set owner_of [dict create]
  foreach tap $taps {
    dict set owner_of [[lindex $tap 0] getName] [lindex $tap 4]
  }
  set added [dict create]
  set changed {}
  set moved 0
  begin_trial
  foreach entry $gates {
    lassign $entry inst pins
    set offset [expr {[mean_arrival $pins] - $mean}]
    if {abs($offset) <= $gate_tap_threshold} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set old_net [$clock_iterm getNet]
    if {![dict exists $owner_of [$old_net getName]]} {
      continue
    }
    set owner [dict get $owner_of [$old_net getName]]
    set old_driver [net_driver $old_net]
    set old_arrival [get_property [sta_pin [$old_driver getInst] [[$old_driver getMTerm] getName]] arrival_max_rise]
    set wanted [expr {$old_arrival - $offset}]
    lassign [$inst getLocation] gx gy
    set best ""
    set best_error [expr {abs($offset)}]
    foreach tap $taps {
      lassign $tap net arrival x y tap_owner
      if {$net eq $old_net || $tap_owner ne $owner || [dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $gate_tap_most} {
        continue
      }
      if {abs($x - $gx) + abs($y - $gy) > $gate_tap_radius * $dbu} {
        continue
      }
      set error [expr {abs($arrival - $wanted)}]
      if {$error < $best_error - $gate_tap_gain} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }

    # Keep the move where the timed arrivals agree
    $clock_iterm disconnect
    $clock_iterm connect $best
    set new_offset [expr {[mean_arrival $pins] - $mean}]
    if {abs($new_offset) < abs($offset) - $gate_tap_gain} {
      dict incr added [$best getName]
      lappend changed [$inst getName] [[$old_driver getInst] getName] [[[net_driver $best] getInst] getName]
      incr moved
      puts "gate taps: [$inst getName] to [$best getName], flops [format %+.3f $offset] to [format %+.3f $new_offset] ns from the mean"
    } else {
      $clock_iterm disconnect
      $clock_iterm connect $old_net
    }
  }
  puts "gate taps: round $round, clk pins' mean [format %.3f $mean] ns at ss, $moved of [llength $gates] gates moved to another leaf net"
  if {!$moved} {
    end_trial -undo
    break
  }
  reroute_changed [lsort -unique $changed] $report_dir/gate_taps_drc.rpt

  # Time the routed round, and take it back with its wiring where it misses
  read_openrcx_spefs {slow fast}
  set checks [timing_checks]
  set missed [missed_checks $start_checks $checks $clock_balance_tolerance]
  puts "gate taps: round $round routed, [checks_text $checks] on OpenROAD's extraction"
  if {[llength $missed]} {
    end_trial -undo
    puts "gate taps: round $round left [join $missed {, }] under the margin, so its moves are taken back"
    read_openrcx_spefs {slow fast}
    break
  }
  end_trial -keep
}
