# Legalize changed cells on the routed layout and route their nets again
#
# Every other cell is locked first, so that only the changed cells move. Where a grown cell finds no room among
# locked cells, the placer legalizes again with every cell free, and the nets of every cell that moved are routed
# again too.

# Open the edits of a repair, so that its new nets get global routes to be timed on
proc begin_changes {} {
  remove_fillers
  global_route -start_incremental
  set ::changes_open 1
}

proc reroute_changed {names drc_report} {
  global block diode_master antenna_iterations routed_antenna_margin decap_masters fill_masters
  set opened [expr {[info exists ::changes_open] && $::changes_open}]
  set ::changes_open 0
  if {!$opened} {
    remove_fillers
  }
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} failure]} {
    puts "reroute: the changed cells do not fit among locked cells ($failure), so every cell is legalized"
    detailed_placement
    check_placement -verbose
  }
  set moved $names
  dict for {name location} $before {
    if {[[$block findInst $name] getLocation] ne $location && $name ni $names} {
      lappend moved $name
    }
  }
  puts "reroute: [llength $names] changed cells, [expr {[llength $moved] - [llength $names]}] more moved"
  if {!$opened} {
    global_route -start_incremental
  }
  foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $routed_antenna_margin -diode_only
  detailed_route -output_drc $drc_report -verbose 0
  filler_placement [concat $decap_masters $fill_masters]
  global_connect
}
