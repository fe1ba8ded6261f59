# Routed timing repair of the 120 MHz grade

source $flow_dir/fast/openrcx.tcl
source $flow_dir/fast/reroute.tcl
set block [ord::get_db_block]

# Record each placed cell's master, location and nets, to find what a repair changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

# Find the worst setup slack at ss and hold slack at ff over every mode's scenes
proc routed_slacks {} {
  global modes
  set setup {}
  set hold {}
  foreach mode $modes {
    set prefix [expr {$mode eq [lindex $modes 0] ? "" : "${mode}_"}]
    lappend setup [worst_slack -max -scene ${prefix}slow]
    lappend hold [worst_slack -min -scene ${prefix}fast]
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# Rounds: extract with OpenROAD at both corners, repair slew, setup at ss and hold at ff, legalize the changed cells
# and route their nets again. The repairs keep cells where they stand and leave the die unplaced again, since every
# move costs a route. Hold repair pads only the ends under the margin, because padding every end near it took
# 992 hold buffers for 30 such ends on the release 1.3 grade, against 29.
for {set round 1} {1} {incr round} {
  read_openrcx_spefs {slow fast}
  lassign [routed_slacks] setup hold
  set stage [expr {$round == 1 ? "routed" : "after round [expr {$round - 1}]"}]
  puts "routed timing: $stage, setup [format %.3f $setup] ns at ss, hold [format %.3f $hold] ns at ff on OpenROAD's extraction"
  if {$round > $routed_timing_rounds} {
    break
  }

  begin_changes
  set before [cell_states]
  repair_design -slew_margin $routed_slew_margin
  repair_timing -setup -setup_margin $routed_setup_margin -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin $routed_hold_aim -skip_cell_moves -skip_placing_again -hold_missed_only

  # Collect the new, resized, moved and reconnected cells
  set after [cell_states]
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  puts "routed timing: round $round changed [llength $changed] cells and removed $removed"
  if {![llength $changed] && !$removed} {
    global_route -end_incremental
    set ::changes_open 0
    break
  }
  reroute_changed $changed $report_dir/route_drc.rpt
}

# Leave the rows unfilled, as the stage's antenna repair and filler placement follow
remove_fillers
