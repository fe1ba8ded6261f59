# Layout session setup

source [file join [file dirname [file normalize [info script]]] config.tcl]
set_thread_count $threads
file mkdir $layout_dir $report_dir

# Read the timing views at both corners
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib

# Read the design, from the netlist or from the last stage
if {$stage_input eq ""} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_verilog $netlist
  link_design $top
} else {
  read_db $layout_dir/$stage_input.odb
}

# Read the constraints of each mode, giving later modes scenes of their own
set modes $stage_modes($stage_name)
foreach mode $modes {
  read_sdc -mode $mode $mode_sdc($mode)
}
foreach mode [lrange $modes 1 end] {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_lib $sram_lib]
}
set_mode [lindex $modes 0]

# Apply on-chip variation, wider on the typical-only SRAM view
set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -net_delay
set_timing_derate -early [expr {1.0 - $sram_derate}] -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late [expr {1.0 + $sram_derate}] -cell_delay [get_lib_cells */$sram_master]

# Set the layers and the extraction rules
if {$stage_input ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set_extraction_rules_file $rc_rules(slow)
set_dont_use $dont_use
