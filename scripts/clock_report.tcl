# Clock arrivals at one corner

# Take the settings from the environment
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "clock_report: $name is not set"
  }
  return $::env($name)
}

set corner [setting CLOCK_REPORT_CORNER]
set_thread_count 4

# Read the timing views of the corner
read_liberty [setting CLOCK_REPORT_LIBERTY]
read_liberty [setting CLOCK_REPORT_SRAM_LIBERTY]

# Read the routed database, or a netlist for a timing run without parasitics
set routed [info exists ::env(CLOCK_REPORT_DB)]
if {$routed} {
  read_db [setting CLOCK_REPORT_DB]
} else {
  read_verilog [setting CLOCK_REPORT_NETLIST]
  link_design [setting CLOCK_REPORT_TOP]
}

# Read the constraints as they apply behind the built tree
set ::clock_tree_built 1
read_sdc [setting CLOCK_REPORT_SDC]

# Drop the constraints' on-chip variation derates, so that every arrival is the plain delay of the tree
unset_timing_derate

# Propagate every clock that has a source
set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend clocks $clock
    set_propagated_clock $clock
  }
}
if {![llength $clocks]} {
  error "clock_report: the constraints define no clock with a source"
}

# Extract the routed wires with the corner's rules, or read OpenROAD's extraction of them
if {$routed && [info exists ::env(CLOCK_REPORT_SPEF_IN)]} {
  # Or read the extraction that OpenROAD made of the same layout
  read_spef [setting CLOCK_REPORT_SPEF_IN]
  file delete [setting CLOCK_REPORT_SPEF_IN]
} elseif {$routed} {
  set spef_file [setting CLOCK_REPORT_SPEF]
  extract_parasitics -ext_model_file [setting CLOCK_REPORT_RULES]
  write_spef $spef_file
  read_spef $spef_file
  # Delete the SPEF once it is read, because each corner's takes over 100 MB.
  file delete $spef_file
}

# Parse the early and late arrivals at a pin, by clock, source edge and pin transition
proc arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set found {}
  set number {(-?[0-9.]+|---)}
  set times "r $number:$number f $number:$number"
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp "^$times\$" $line]} {
      continue
    }
    if {![regexp "^\\((\\S+) (\\^|v)\\) $times\$" $line -> clock mark rise_early rise_late fall_early fall_late]} {
      error "clock_report: unparsed arrival at [get_full_name $pin]: $line"
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    if {$rise_late ne "---"} {
      dict set found $clock $source rise [list $rise_early $rise_late]
    }
    if {$fall_late ne "---"} {
      dict set found $clock $source fall [list $fall_early $fall_late]
    }
  }
  return $found
}

# Take the larger of the rise and fall slews at a pin, or - where the tool gives no number
proc pin_slew {pin} {
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    if {[catch {get_property $pin $property} value] || ![string is double -strict $value]} {
      puts "clock_report: no $property at [get_full_name $pin]: $value"
      return -
    }
    lappend slews $value
  }
  return [tcl::mathfunc::max {*}$slews]
}

# Take the edge times of each clock in time units
foreach clock $clocks {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  set edge_time($name,rise) [sta::time_sta_ui $rise]
  set edge_time($name,fall) [sta::time_sta_ui $fall]
}

# Find the port registers, leaving out clock sources and the ports named quiet
set quiet_ports [setting CLOCK_REPORT_QUIET_PORTS]
set skipped {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
proc timed_ports {ports skipped patterns} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $skipped} {
      continue
    }
    set quiet 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set quiet 1
      }
    }
    if {!$quiet} {
      lappend kept $port
    }
  }
  return $kept
}
set inputs [timed_ports [all_inputs] $skipped $quiet_ports]
set outputs [timed_ports [all_outputs] $skipped $quiet_ports]
array set port_side {}
if {[llength $inputs]} {
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
      set port_side([get_full_name [get_property $pin instance]],in) 1
    }
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {![get_property $pin is_port]} {
      set port_side([get_full_name [get_property $pin instance]],out) 1
    }
  }
}
puts "clock_report: [llength $inputs] input and [llength $outputs] output ports timed for port registers"

# Write one line for each register clock pin and each source edge that triggers it, with the pin's slew
set tsv_file [setting CLOCK_REPORT_TSV]
set out [open $tsv_file w]
puts $out [join {corner clock kind pin cell source early late port slew} "\t"]
set register_count 0
foreach clock $clocks {
  set name [get_name $clock]
  foreach source {rise fall} {
    foreach pin [all_registers -${source}_clock $clock -edge_triggered -clock_pins] {
      set instance [get_property $pin instance]
      if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        continue
      }
      set instance_name [get_full_name $instance]
      set times [arrivals $pin]
      set early -
      set late -
      if {[dict exists $times $name $source]} {
        set edges [dict get $times $name $source]
        if {[dict size $edges] != 1} {
          error "clock_report: [get_full_name $pin] sees both transitions from the $source edge of $name"
        }
        lassign [lindex [dict values $edges] 0] early late
        set early [expr {$early - $edge_time($name,$source)}]
        set late [expr {$late - $edge_time($name,$source)}]
      }
      set side [expr {[info exists port_side($instance_name,in)] ? "in" : ""}]
      if {[info exists port_side($instance_name,out)]} {
        set side [expr {$side eq "" ? "out" : "both"}]
      }
      set port [expr {$side eq "" ? "-" : $side}]
      puts $out [join [list $corner $name register [get_full_name $pin] [get_property $instance ref_name] $source $early $late $port [pin_slew $pin]] "\t"]
      incr register_count
    }
  }
}

# Write the rising arrival at each SRAM clock pin, from every clock that reaches it, and the pin's slew
set sram_master [setting CLOCK_REPORT_SRAM_MASTER]
set macro_count 0
foreach instance [get_cells -quiet -filter "ref_name == $sram_master" *] {
  foreach port {clk0 clk1} {
    set pin [get_pins [get_full_name $instance]/$port]
    set times [arrivals $pin]
    set slew [pin_slew $pin]
    set written 0
    dict for {name sources} $times {
      dict for {source edges} $sources {
        if {![dict exists $edges rise]} {
          continue
        }
        lassign [dict get $edges rise] early late
        set early [expr {$early - $edge_time($name,$source)}]
        set late [expr {$late - $edge_time($name,$source)}]
        puts $out [join [list $corner $name macro [get_full_name $pin] $sram_master $source $early $late - $slew] "\t"]
        set written 1
      }
    }
    if {!$written} {
      puts $out [join [list $corner - macro [get_full_name $pin] $sram_master - - - - $slew] "\t"]
    }
    incr macro_count
  }
}
close $out
puts "clock_report: $corner: $register_count register and $macro_count SRAM clock pins written to $tsv_file"
