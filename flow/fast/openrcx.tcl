# Sign-off's extraction inside the grade's routed repairs
#
# The layout tool's own extraction of the release 1.2 layout gave the resampler's gated clock branch 0.24 ns less latency at ss,
# and a repair net 84 ps less slew, than OpenROAD's extractor with the same rules, which sign-off runs. The grade's
# routed timing repair, clock balance and slew repair therefore time the layout on OpenROAD's extraction.

# Extract the layout at each corner given and read the SPEFs into every mode's scene of that corner
proc read_openrcx_spefs {corners} {
  global report_dir tech_lef cell_lefs sram_lef rc_rules flow_dir modes
  set def_file $report_dir/openrcx.def
  write_def $def_file

  # Run one extraction a corner, side by side
  set ::env(OPENRCX_LEFS) [concat [list $tech_lef] $cell_lefs [list $sram_lef]]
  set ::env(OPENRCX_DEF) $def_file
  foreach corner $corners {
    set base $report_dir/openrcx_$corner
    file delete $base.spef
    set ::env(OPENRCX_RULES) $rc_rules($corner)
    set ::env(OPENRCX_SPEF) $base.spef
    set runs($corner) [open "|openroad -exit -no_splash -threads 1 -log $base.log $flow_dir/openrcx.tcl >/dev/null 2>@ stderr" w]
  }
  set failures {}
  foreach corner $corners {
    if {[catch {close $runs($corner)} failure]} {
      lappend failures "$corner: $failure"
    }
  }
  file delete $def_file
  if {[llength $failures]} {
    error "openrcx: the extraction of $def_file failed, see $report_dir/openrcx_*.log: [join $failures {; }]"
  }

  foreach corner $corners {
    set spef_file $report_dir/openrcx_$corner.spef
    if {![file exists $spef_file]} {
      error "openrcx: no SPEF in $spef_file, see $report_dir/openrcx_$corner.log"
    }
    read_spef -corner $corner $spef_file
    foreach mode [lrange $modes 1 end] {
      read_spef -corner ${mode}_$corner $spef_file
    }
    # Delete each file once read, since each takes over 100 MB
    file delete $spef_file
  }
}

proc read_openrcx_spef {corner} {
  read_openrcx_spefs [list $corner]
}
