# Clock gates among their flops

# Split a gate's flops into parts within the span, halving the longer side
# Each flop counts as a length of wire, since a gate's slew grows with both.
proc gate_parts {loads span flop_length} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height + [llength $loads] * $flop_length <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_parts [lrange $sorted 0 [expr {$half - 1}]] $span $flop_length] \
    [gate_parts [lrange $sorted $half end] $span $flop_length]]
}

# Place a gate in the middle of its flops
proc gate_to_middle {inst loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  $inst setLocation [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Find the inferred gates and their flops
# A gate that drives more flops than a cluster is one of the RTL's unit gates, and gets a tree below it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set span [expr {round($clock_gate_span * $dbu)}]
set flop_length [expr {round($clock_gate_flop_length * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set direct_nets {}
set inferred_gates 0
set copies 0
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getOrigin] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] == 0 || [llength $loads] > $cts_cluster_size} {
    continue
  }
  incr inferred_gates

  # Copy the gate for each further part of its flops, with the same clock, enable and test input
  set parts [gate_parts $loads $span $flop_length]
  gate_to_middle $inst [lindex $parts 0]
  lappend direct_nets [$gated_net getName]
  set part_index 0
  foreach part [lrange $parts 1 end] {
    incr part_index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$part_index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$part_index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    gate_to_middle $copy $part
    lappend direct_nets [$copy_net getName]
    incr copies
  }
}
puts "clock gates: $inferred_gates inferred gates and $copies copies set among their flops, each driving them directly"

# Legalize the gates and join the copies to the supplies
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose
set_dont_touch [get_nets $direct_nets]
