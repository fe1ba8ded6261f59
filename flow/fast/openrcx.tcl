# Sign-off's extraction inside the grade's routed repairs
#
# laypnr's own extraction of the release 1.2 layout gave the resampler's gated clock branch 0.24 ns less latency at ss,
# and a repair net 84 ps less slew, than OpenROAD's extractor with the same rules, which sign-off runs. The grade's
# routed clock balance and routed slew repair therefore time the layout on OpenROAD's extraction.

proc read_openrcx_spef {corner} {
  global report_dir tech_lef cell_lefs sram_lef rc_rules flow_dir
  set base $report_dir/openrcx_$corner
  write_def $base.def
  set ::env(OPENRCX_LEFS) [concat [list $tech_lef] $cell_lefs [list $sram_lef]]
  set ::env(OPENRCX_DEF) $base.def
  set ::env(OPENRCX_RULES) $rc_rules($corner)
  set ::env(OPENRCX_SPEF) $base.spef
  file delete $base.spef
  if {[catch {exec openroad -exit -no_splash -threads 1 -log $base.log $flow_dir/openrcx.tcl >@ stdout 2>@ stderr} failure]} {
    error "openrcx: the extraction of $base.def failed: $failure"
  }
  if {![file exists $base.spef]} {
    error "openrcx: no SPEF in $base.spef, see $base.log"
  }
  read_spef -corner $corner $base.spef
  # Delete the files once read, since each takes over 100 MB
  file delete $base.def $base.spef
}
