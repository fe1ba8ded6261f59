# Hand-off views at one corner

source [file join [file dirname [file normalize [info script]]] config.tcl]
# Keep to four threads whatever make passes, so that the sessions can run beside a sign-off.
set_thread_count 4

# Choose the corner's views and extraction rules
set corner [setting HANDOFF_CORNER ""]
array set corner_lib [list \
  ss_100C_1v60 $slow_lib \
  ff_n40C_1v95 $fast_lib \
  tt_025C_1v80 $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
]
array set corner_rules [list \
  ss_100C_1v60 $rc_rules(slow) \
  ff_n40C_1v95 $rc_rules(fast) \
  tt_025C_1v80 $rc_dir/rules.openrcx.sky130A.nom.calibre \
]
# Take the cells' views and the extraction rules from an updated kit where one is given
set kit_dir [setting HANDOFF_KIT_DIR ""]
if {$kit_dir ne ""} {
  foreach {name rules} {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} {
    set corner_lib($name) $kit_dir/sky130_fd_sc_hd__$name.lib
    set corner_rules($name) $kit_dir/rules.openrcx.sky130A.$rules.calibre
  }
}
if {![info exists corner_lib($corner)]} {
  error "handoff: HANDOFF_CORNER must be one of [lsort [array names corner_lib]], not '$corner'"
}
set handoff_dir [setting HANDOFF_DIR $layout_dir/handoff]
file mkdir $handoff_dir
puts "handoff: corner $corner into $handoff_dir"

# Read the corner's views and the routed design
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_db $layout_dir/final.odb

# Write the abstract in the slow session alone, because it is the same at every corner
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
}

# Extract the routed wires with the corner's rules
set spef_file $handoff_dir/${top}_$corner.spef
extract_parasitics -ext_model_file $corner_rules($corner)
write_spef $spef_file
read_spef $spef_file

# Copy a mode's constraints without set_driving_cell, which the model would count into every arc
proc model_constraints {mode model_sdc} {
  set source_file [open $::mode_sdc($mode)]
  set text [string map [list "\\\n" " "] [read $source_file]]
  close $source_file
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {[regexp -line {^\s*[^#\s].*\mset_driving_cell\M} [join $kept "\n"]]} {
    error "handoff: $::mode_sdc($mode) sets a driving cell inside another command, which the copy can't leave out"
  }
  set model_file [open $model_sdc w]
  puts $model_file [join $kept "\n"]
  close $model_file
  puts "handoff: $dropped set_driving_cell lines left out of $model_sdc"
}

# Read a mode's constraints behind the built tree and write its timing model
proc write_mode_model {mode library} {
  set model_sdc $::handoff_dir/model_${mode}_$::corner.sdc
  model_constraints $mode $model_sdc
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  puts "handoff: $mode mode at $::corner"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name $library -cell_name $::top $::handoff_dir/$library.lib
  # Remove the run-time constraints
  file delete $model_sdc
}

# Write the functional model into the session's default mode
write_mode_model func ${top}_$corner

# Write the shift model in the same session. The first set_mode takes the place of the default mode and deletes
# the functional constraints with it, so that the shift model keeps none of them; stop if any clock is left.
set_mode shift
if {[llength [all_clocks]] != 0} {
  error "handoff: clocks [lmap clock [all_clocks] {get_name $clock}] are left after set_mode shift"
}
write_mode_model shift ${top}_shift_$corner
