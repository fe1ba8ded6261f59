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

# List the buffers on the nets behind a synchronizer, through its bypass mux and inverters
proc reset_cone_buffers {start_net} {
  set buffers {}
  set queue [list $start_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {__(mux2i?|inv|clkinv|buf|clkbuf)_} $master]} {
        continue
      }
      if {[regexp {__(buf|clkbuf)_} $master]} {
        lappend buffers [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $buffers
}

# Build a tree on each wide net of each reset synchronizer, from its placed loads up to one root buffer.
# Timing-driven placement buffers such a net along its Steiner route, a serial chain of twenty
# buffers across the die that set the worst recovery path, so those buffers are taken out first.
# The tree is kept from repair for the same reason.
proc reset_trees {} {
  global reset_synchronizers reset_tree_fanouts reset_tree_buffers report_dir
  set block [ord::get_db_block]
  set report [open $report_dir/reset_trees.rpt w]
  set tree 0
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

    # Remove the placer's buffers behind the synchronizer, keeping its inverters and so each sink's polarity
    set start [[$flop findITerm Q] getNet]
    set buffers [reset_cone_buffers $start]
    if {[llength $buffers] > 0} {
      remove_buffers [get_cells $buffers]
    }
    puts "reset: removed [llength $buffers] placement buffers behind $sync"

    foreach net [reset_wide_nets [[$flop findITerm Q] getNet] [lindex $reset_tree_fanouts 0]] {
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
      set count 0
      foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
          $inst setDoNotTouch 1
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              [$iterm getNet] setDoNotTouch 1
            }
          }
          incr count
        }
      }
      puts $report "$sync [$net getName] $sinks sinks, $level levels, $count buffers"
      puts "reset: [$net getName] of $sync drives $sinks sinks through $level levels, $count buffers"
      incr tree
    }
  }
  close $report
}
