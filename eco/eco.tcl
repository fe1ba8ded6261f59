# Late kit ECO on the frozen routed layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set frozen_dir [setting ECO_FROZEN_DIR $root_dir/build/layout]
set kit_dir [setting ECO_KIT_DIR $root_dir/build/eco/kit]
set_thread_count $threads
file mkdir $report_dir

# Read the updated kit's timing views at both corners
set kit_lib(slow) $kit_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set kit_lib(fast) $kit_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set kit_rules(slow) $kit_dir/rules.openrcx.sky130A.max.calibre
set kit_rules(fast) $kit_dir/rules.openrcx.sky130A.min.calibre
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $kit_lib($corner)
  read_liberty -corner $corner $sram_lib
}

# Read the frozen layout and its constraints in both modes
read_db $frozen_dir/final.odb
set ::clock_tree_built 1
set modes {func shift}
foreach mode $modes {
  read_sdc -mode $mode $mode_sdc($mode)
}
define_scene shift_slow -mode shift -liberty [list $kit_lib(slow) $sram_lib]
define_scene shift_fast -mode shift -liberty [list $kit_lib(fast) $sram_lib]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -net_delay
set_timing_derate -early [expr {1.0 - $sram_derate}] -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late [expr {1.0 + $sram_derate}] -cell_delay [get_lib_cells */$sram_master]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $kit_rules(slow)
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set frozen_count [llength [$block getInsts]]

# Buffer each clock net that the raised capacitance takes near the slew limit, beside its loads.
# The timing repairs leave clock nets alone, and on a long net of the smoothing tree sign-off read 27%
# more slew than this session's extraction (0.79 against 0.62 ns), so a quarter of the 0.75 ns limit
# is kept in hand at each clock buffer's output. The frozen wires are extracted before any cell changes.
set clock_slew_limit 0.56
set dbu [$block getDefUnits]
set clock_buffers {}
set clock_nets {}
extract_parasitics -ext_model_file $kit_rules(slow)
write_spef $layout_dir/eco_frozen_slow.spef
read_spef -corner slow $layout_dir/eco_frozen_slow.spef
file delete $layout_dir/eco_frozen_slow.spef
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/X] slew_max] <= $clock_slew_limit} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  set location [list [expr {$sum_x / $loads / double($dbu)}] [expr {$sum_y / $loads / double($dbu)}]]
  insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -location $location \
    -buffer_name eco_clock_buffer -net_name eco_clock_net
  set buffer [[$net getFirstOutput] getInst]
  $buffer setPlacementStatus PLACED
  lappend clock_buffers $buffer
  lappend clock_nets $net [[$buffer findITerm A] getNet]
}

# Swap each banned drive-1 four-input gate for its drive-2 twin, which has the same pins
set resized {}
set split {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(sky130_fd_sc_hd__(nand4|nor4|and4|or4)(b|bb)?)_1$} $master -> family]} {
    $inst swapMaster [$db findMaster ${family}_2]
    lappend resized $inst
  } elseif {[regexp {^sky130_fd_sc_hd__xnor3_(\d+)$} $master -> drive]} {
    lappend split [list $inst $drive]
  } elseif {[regexp {^sky130_fd_sc_hd__(xor3|mux4)_} $master]} {
    error "eco: no swap for [$inst getName] ($master)"
  }
}

# Upsize the small buffers that drive long nets of the scan control trees. Case analysis holds these
# nets still, so the repairs never see their slew, which sign-off judges and which the raised
# capacitance took to the limit.
set control_span 250.0
set control_resized 0
set nets [list [$block findNet scan_mode] [$block findNet scan_en]]
set seen {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[lsearch -exact $seen $net] >= 0} {
    continue
  }
  lappend seen $net
  set xs {}
  set ys {}
  set driver ""
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[regexp {__(clk)?buf_\d+$} [[[$pin getInst] getMaster] getName]]} {
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {$driver eq "" || [llength $xs] < 2} {
    continue
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span > $control_span && [regexp {^(sky130_fd_sc_hd__(clk)?buf)_(1|2)$} [[$driver getMaster] getName] -> family]} {
    $driver swapMaster [$db findMaster ${family}_4]
    lappend resized $driver
    incr control_resized
  }
}

# Split each three-input XNOR into an XOR2 and an XNOR2 on its place, since the family is banned
set added {}
set changed_nets {}
foreach entry $split {
  lassign $entry inst drive
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set pin_net {}
  foreach pin {A B C X} {
    set net [[$inst findITerm $pin] getNet]
    dict set pin_net $pin $net
    lappend changed_nets $net
  }
  set middle [odb::dbNet_create $block ${name}_ab]
  set first [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__xor2_1] ${name}_xor]
  set second [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__xnor2_$drive] ${name}_xnor]
  odb::dbInst_destroy $inst
  [$first findITerm A] connect [dict get $pin_net A]
  [$first findITerm B] connect [dict get $pin_net B]
  [$first findITerm X] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm B] connect [dict get $pin_net C]
  [$second findITerm Y] connect [dict get $pin_net X]
  foreach new [list $first $second] {
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    lappend added $new
  }
  lappend changed_nets $middle
}

global_connect
puts "eco: [expr {[llength $resized] - $control_resized}] banned gates resized, [llength $split] split into two gates, $control_resized scan control buffers upsized, [llength $clock_buffers] clock nets buffered"

# Find the nets of the resized gates, whose pins move with them
foreach inst $resized {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets $net
    }
  }
}

# Legalize the new and resized cells with every other cell locked in place
remove_fillers
set locked {}
set moving [concat $resized $added $clock_buffers]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
global_route -start_incremental
foreach net [lsort -unique [concat $changed_nets $clock_nets]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 0

# Repair the rerouted wires' antennas with diodes before the timing rounds, so that those see their load
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $routed_antenna_margin -diode_only
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 0

# Write the worst setup paths of each mode at ss and the worst hold paths at ff
proc write_paths {name} {
  set fields {slew cap input_pins}
  foreach {kind delay scenes} {setup max {slow shift_slow} hold min {fast shift_fast}} {
    set file $::report_dir/eco_${name}_$kind.rpt
    file delete $file
    foreach scene $scenes {
      report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format full_clock_expanded -fields $fields -digits 3 >> $file
    }
  }
}

# Time the swapped layout on the updated rules before the repair, and keep its worst paths
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $kit_rules($corner)
  write_spef $layout_dir/eco_before_repair_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/eco_before_repair_$corner.spef
  read_spef -corner shift_$corner $layout_dir/eco_before_repair_$corner.spef
  file delete $layout_dir/eco_before_repair_$corner.spef
}
write_paths before_repair

# Repair timing and limits under the raised capacitance, then the antennas of new wires.
# Keep a capacitance margin, because an SRAM output came out 4% over its load limit at sign-off without one,
# and the routed setup margin of the flow, because the rounds' selective extraction reads better than sign-off.
# Keep 30% of the slew limit, because sign-off read 0.79 ns on a net of the rounds that a 20% margin had passed.
set cap_margin 10
set eco_slew_margin 30
repair_routed_timing -extract_args [list -ext_model_file $kit_rules(slow)] \
  -design_args [list -slew_margin $eco_slew_margin -cap_margin $cap_margin] \
  -setup_margin $routed_setup_margin -hold_margin $hold_margin -skip_antennas
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $routed_antenna_margin -diode_only
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 0
check_antennas -report_file $report_dir/eco_antenna.rpt

# Fill the rows and join the new cells to the grid
filler_placement [concat $decap_masters $fill_masters]
global_connect

write_db $layout_dir/6_route.odb
write_def $layout_dir/6_route.def

# Extract each corner with the updated rules and time the layout
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $kit_rules($corner)
  write_spef $layout_dir/6_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/6_route_$corner.spef
  read_spef -corner shift_$corner $layout_dir/6_route_$corner.spef
}
write_paths final
file delete $report_dir/eco_scenes.rpt
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 >> $report_dir/eco_scenes.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 >> $report_dir/eco_scenes.rpt
}
puts "eco: [llength [$block getInsts]] instances against $frozen_count frozen"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
