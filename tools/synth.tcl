# Synthesis of fse_top

# Read the settings that make passes
set file_list [lindex $argv 0]
set out_dir [lindex $argv 1]
set constraints [lindex $argv 2]
set extra_dont_use [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 8

# Read the slow corner, with the SRAM view last
set kit $env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_1kbyte_1rw1r_32x256_8
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

# Read the technology for wire estimates
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef

# Bar the cells that layout bars
set dont_use {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__*_0
  sky130_fd_sc_hd__dlygate4sd1_1
}
set_dont_use [concat $dont_use $extra_dont_use]

# Read the sources in the order of the file list
set sources {}
set list_dir [file dirname $file_list]
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} continue
  if {[file exists $line]} {
    lappend sources $line
  } else {
    lappend sources [file join $list_dir [file tail $line]]
  }
}
read_rtl -top fse_top {*}$sources

# Name the resets
set_reset_inputs {rst_n ring_rst_n}

# Keep registers as written, for the register-by-register proofs. A grade's
# settings file (FSE_SYNTH_GRADE) may keep them by name alone, so that their
# enables can become clock gates; without it every register stays.
set_design_rules -same_polarity
set_register_policy keep
if {[info exists env(FSE_SYNTH_GRADE)] && $env(FSE_SYNTH_GRADE) ne ""} {
  puts "Reading the grade's settings $env(FSE_SYNTH_GRADE)"
  source $env(FSE_SYNTH_GRADE)
} else {
  set_keep_registers
}

# Keep each unit as a module, so that its cells carry its name
set units {fse_ring fse_ctrl fse_stream_in fse_resample fse_focus fse_mapupd fse_smooth fse_blend fse_stream_out}
if {[info exists env(SYNTH_UNITS)]} {
  set units $env(SYNTH_UNITS)
}
set_keep_hierarchy $units

# Keep every clock gate of the RTL, also one that its enable holds open
set gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
puts "Keeping [llength $gates] clock gates"
set_dont_touch $gates

# Read the functional constraints
read_sdc -read_dir /opt/signoff $constraints

# Aim at 85% of the period with the 5% derate, which leaves room for the
# propagated clock tree, wire delay and the late kit's added capacitance.
# At an aim of 1 the estimate met the clock with ripple adders that missed it
# by 0.6 ns once routed.
set_layout_estimate -figures {aim 0.85 derate 0.05}

# Build the netlist
synthesize -stages $out_dir/stages

# Write the reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_unit.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 200 -format end > $out_dir/endpoints.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt
report_memories > $out_dir/memories.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv

# Write the flat netlist, with unit paths on every cell
write_netlist -flat -paths $out_dir/fse_top.v

# Write the reference for the equivalence check
write_reference -findings $out_dir/ref.findings $out_dir/ref.v
