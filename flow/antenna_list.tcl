# Antenna list of the routed layout

source [file join [file dirname [file normalize [info script]]] config.tcl]
set stage [setting LAYOUT_ANTENNA_STAGE 6_route]
set list_file $report_dir/antenna_${stage}.txt

# Read the routed DEF with the views that the route stage used
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $layout_dir/$stage.def

# Check every net by the technology LEF's rules
check_antennas -report_file $report_dir/antenna_${stage}.rpt

# List each gate pin that breaks a rule, with its net
set report [open $report_dir/antenna_${stage}.rpt]
set found {}
set net ""
set pin ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq "" || $pin eq ""} {
      error "antenna_list: a violation outside a net and pin: $line"
    }
    if {[lsearch -exact $found [list $net $pin]] < 0} {
      lappend found [list $net $pin]
    }
  }
}
close $report
set output [open $list_file w]
foreach entry $found {
  puts $output [join $entry " "]
}
close $output
puts "antenna_list: [llength $found] gate pins over the antenna rules in $stage, listed in $list_file"
