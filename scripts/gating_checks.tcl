# Worst clock-gating checks of a routed layout

# Read the layout with the corner's library and parasitics
set corner $env(GATING_CORNER)
foreach lib $env(GATING_LIBS) {
  read_liberty $lib
}
read_db $env(GATING_ODB)
set spef $env(GATING_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $env(GATING_SDC)

# Report the gating checks at every clock gate's enable
set gates [get_cells -hierarchical -filter "ref_name =~ *dlclkp_*"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
if {[llength $enables] == 0} {
  error "gating checks: no clock gate enables found"
}
puts "gating checks: [llength $enables] clock gate enables at $corner"
set delay [expr {$env(GATING_CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -to $enables -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay $delay -to $enables -group_path_count 1 -digits 3
