# Layout checks for CI

set stage_name route
set stage_input [expr {[info exists ::env(LAYOUT_CHECK_STAGE)] ? $::env(LAYOUT_CHECK_STAGE) : "6_route"}]
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set routed [string match "6_*" $stage_input]
set summary_file $report_dir/checks_$stage_input.txt
set summary [open $summary_file w]
puts $summary "stage $stage_input"

# Propagate the clocks of every mode once the tree is built
if {![string match "4_*" $stage_input]} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode [lindex $modes 0]

# Count endpoints that no constraint reaches
sta::redirect_file_begin $report_dir/checks_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set unconstrained 0
set in_list 0
set setup_report [open $report_dir/checks_setup.rpt]
foreach line [split [read $setup_report] "\n"] {
  if {[regexp {^Warning: There (are|is) (\d+)} $line -> verb count]} {
    incr unconstrained $count
  }
}
close $setup_report
puts $summary "setup_problems $unconstrained"

# Check placement, macros included
set placement_ok [expr {![catch {check_placement -verbose} message]}]
puts $summary "placement_legal $placement_ok"

# Find supply pins left unconnected
set block [ord::get_db_block]
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
puts $summary "unconnected_supply_pins $open_supply"
foreach net [list VDD VSS] {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  puts $summary "power_grid_$net $grid_ok"
}

# Count signal nets without wires
set unrouted 0
if {$routed} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
}
puts $summary "unrouted_nets $unrouted"

# Read the extracted parasitics of the routed layout
if {$routed} {
  foreach corner {slow fast} {
    set spef $layout_dir/${stage_input}_$corner.spef
    if {![file exists $spef]} {
      error "checks: missing parasitics $spef"
    }
    read_spef -corner $corner $spef
    foreach mode [lrange $modes 1 end] {
      read_spef -corner ${mode}_$corner $spef
    }
  }
} else {
  estimate_parasitics -placement
}

# Report the worst slack over every mode and corner
puts $summary "setup_slack [format %.3f [worst_slack -max]]"
puts $summary "hold_slack [format %.3f [worst_slack -min]]"
close $summary
puts "wrote $summary_file"
