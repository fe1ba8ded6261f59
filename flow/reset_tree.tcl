# Reset distribution trees

# Follow a synchronizer's output through the scan bypass mux and the inverters that synthesis put
# behind it, and return the nets that fan out to more than one leaf group
proc reset_wide_nets {start_net fanout} {
  set wide {}
  set queue [list $start_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {![regexp {__(mux2i?|inv|clkinv|buf|clkbuf)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$loads > $fanout} {
      lappend wide $net
    }
  }
  return $wide
}

# List each synchronizer's wide nets, and hold them until their loads are placed.
# The nets stay unbuffered through global placement, so their drivers' arcs are cut there too,
# or the recovery paths through them would take over the placer's timing weights.
proc reset_hold_nets {} {
  global reset_synchronizers reset_tree_fanouts
  set block [ord::get_db_block]
  set held {}
  foreach sync $reset_synchronizers {
    set flop ""
    foreach inst [$block getInsts] {
      if {[string match "${sync}.second_stage*" [$inst getName]]} {
        set flop $inst
      }
    }
    if {$flop eq ""} {
      error "reset: no second stage of $sync"
    }
    foreach net [reset_wide_nets [[$flop findITerm Q] getNet] [lindex $reset_tree_fanouts 0]] {
      set driver [[$net getFirstOutput] getInst]
      $net setDoNotTouch 1
      set_disable_timing [get_cells [$driver getName]]
      lappend held [list $sync $net $driver]
    }
  }
  return $held
}

# Build a tree on each held net, from its placed loads up to one root buffer beside its driver.
# Left to repair, a net that spans the die is buffered along its Steiner route, a serial chain
# of twenty buffers that set the worst recovery path. The tree is kept from repair for the same reason.
proc reset_trees {held} {
  global reset_tree_fanouts reset_tree_buffers report_dir
  set report [open $report_dir/reset_trees.rpt w]
  set tree 0
  foreach entry $held {
    lassign $entry sync net driver
    unset_disable_timing [get_cells [$driver getName]]
    $net setDoNotTouch 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set sinks [llength $loads]

    # Group the sinks into leaves, and those into branches, up to a single root
    set prefix ${sync}_tree$tree
    set level 0
    while {[llength $loads] > 1} {
      set fanout [lindex $reset_tree_fanouts [expr {min($level, [llength $reset_tree_fanouts] - 1)}]]
      set master [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]
      set loads [buffer_level $loads $prefix $level $fanout $master]
      incr level
    }
    connect_pin [lindex $loads 0 0] $net

    # Keep the tree's buffers and nets as built
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${prefix}_* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
          }
        }
        incr buffers
      }
    }
    puts $report "$sync [$net getName] $sinks sinks, $level levels, $buffers buffers"
    puts "reset: [$net getName] of $sync drives $sinks sinks through $level levels, $buffers buffers"
    incr tree
  }
  close $report
}
