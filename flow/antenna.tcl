# Antenna repair on the routed layout

set stage_name antenna
set stage_input 6_route
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the gate pins that the open antenna check found over the rules
set list_file $report_dir/antenna_6_route.txt
set listed [open $list_file]
set pins {}
foreach line [split [read $listed] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "antenna: unparsed line in $list_file: $line"
  }
  lappend pins [lindex $line 1]
}
close $listed
puts "antenna: [llength $pins] gate pins to protect"

# Buffer each listed pin from beside it, so that the long wire ends on the buffer's input.
# The router's own check passes these nets, because it counts the driver's diffusion across a
# lifted met4 segment, which the open check does not.
if {[llength $pins] > 0} {
  remove_fillers
  set changed_nets {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "antenna: no pin $pin"
    }
    lappend changed_nets [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "antenna: pin $pin has no shape"
    }
    insert_buffer -buffer_cell $antenna_buffer -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name antenna_buffer -net_name antenna_net
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
  detailed_placement
  check_placement -verbose

  # Route the changed nets again, then repair what is left and fill the rows
  global_route -start_incremental
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $routed_antenna_margin -diode_only
  detailed_route -output_drc $report_dir/antenna_drc.rpt -verbose 0
  filler_placement [concat $decap_masters $fill_masters]
  global_connect
}
check_antennas -report_file $report_dir/antenna_check.rpt

# Repair the slew of routed nets that the repairs left over, where a grade's settings ask for it
if {[info exists routed_slew_repair]} {
  source $routed_slew_repair
}

# Balance the routed clock tree, where a grade's settings ask for it. It comes last, since it extracts the layout
# afresh in each pass and so balances what the slew repair moved.
if {[info exists routed_clock_balance]} {
  source $routed_clock_balance
}

write_db $layout_dir/6_antenna.odb
write_def $layout_dir/6_antenna.def

# Extract each corner with its own rules and time the layout
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $layout_dir/6_antenna_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/6_antenna_$corner.spef
  foreach mode [lrange $modes 1 end] {
    read_spef -corner ${mode}_$corner $layout_dir/6_antenna_$corner.spef
  }
}
file delete $report_dir/antenna_scenes.rpt
foreach scene [concat slow fast {*}[lmap mode [lrange $modes 1 end] {list ${mode}_slow ${mode}_fast}]] {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 >> $report_dir/antenna_scenes.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 >> $report_dir/antenna_scenes.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
