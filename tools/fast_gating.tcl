# Clock gating of the 120 MHz grade

# Keep registers by name alone
# Without set_keep_registers the synthesis may drop or join registers that are constant or equal to others,
# and it can turn enables into gates; the register record lists what went.

# Leave the sets that do not pay on the workload behind their multiplexers
# FSE_GATING_EXCEPT names the list that scripts/enable_sets.py writes; left empty, every set is gated, which
# gives the netlist that the list is reckoned from.
set gating_options {}
if {[info exists env(FSE_GATING_EXCEPT)] && $env(FSE_GATING_EXCEPT) ne ""} {
  source $env(FSE_GATING_EXCEPT)
  lappend gating_options -except $gating_except
  puts "Leaving [llength $gating_except] registers ungated"
}

# Gate shared enables with the test-enabled gate
# At most ten flops behind one sdlclkp_4. The layout hangs each gate's test input on scan_en.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -max_bits 10 {*}$gating_options
