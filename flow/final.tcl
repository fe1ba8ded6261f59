# Final views

set stage_name final
set stage_input 6_antenna
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Write the database and the layout
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# Write the netlist without the cells that only the layout needs
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach pattern [concat $tap_master $fill_masters $decap_masters] {
      if {[string match $pattern $name]} {
        lappend physical_masters $name
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $layout_dir/final.v
puts "final: netlist written without [llength $physical_masters] physical-only masters"
