# Routed timing checks of the grade

# Find the worst setup slack at ss in func, the worst clock-gating setup and hold slacks at the gates' enables, and
# the worst hold slack at ff in every mode. The tool times each gate's GATE pin against its CLK pin as a clock-gating
# end-point, which report_check_types -clock_gating_setup leaves out, so the GATE pins are read one by one.
proc timing_checks {} {
  global modes
  set gates [get_cells -hierarchical -filter "ref_name =~ *dlclkp_*"]
  set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
  if {[llength $gates] && [llength $gate_pins] != [llength $gates]} {
    error "clock balance: [llength $gate_pins] GATE pins on [llength $gates] clock gates"
  }
  set gating_setup [tcl::mathfunc::min 1e9 {*}[lmap pin $gate_pins {get_property $pin slack_max}]]
  set gating_hold [tcl::mathfunc::min 1e9 {*}[lmap pin $gate_pins {get_property $pin slack_min}]]
  set hold [tcl::mathfunc::min {*}[lmap mode $modes {
    worst_slack -min -scene [expr {$mode eq [lindex $modes 0] ? "fast" : "${mode}_fast"}]
  }]]
  return [dict create setup [worst_slack -max -scene slow] gating_setup $gating_setup gating_hold $gating_hold \
    hold $hold]
}
proc checks_text {checks} {
  return [format "setup %.3f ns at ss, clock gating setup %.3f and hold %.3f ns, hold %.3f ns at ff" \
    [dict get $checks setup] [dict get $checks gating_setup] [dict get $checks gating_hold] [dict get $checks hold]]
}
# List the checks that a change leaves under their margins and more than a tolerance below where they stood before
proc missed_checks {before after {tolerance 0.001}} {
  global balance_setup_margin hold_margin
  set margins [dict create setup $balance_setup_margin gating_setup $balance_setup_margin gating_hold $hold_margin \
    hold $hold_margin]
  set missed {}
  dict for {check margin} $margins {
    set slack [dict get $after $check]
    if {$slack < $margin && $slack < [dict get $before $check] - $tolerance} {
      lappend missed $check
    }
  }
  return $missed
}
