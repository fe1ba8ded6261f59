# Scan swap and stitch

source [file join [file dirname [file normalize [info script]]] buffer_tree.tcl]

proc scan_kind {master_name} {
  if {![regexp {__([a-z]+)_(\d+)$} $master_name -> kind drive]} {
    return ""
  }
  return [list $kind $drive]
}

# Swap every flop for its scan twin, keeping the drive where the kit has it.
# The twin has more pins than the flop, so the flop is made anew under its own name.
proc scan_swap {} {
  global scan_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  array set twin $scan_map
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    lassign [scan_kind $name] kind drive
    if {![info exists twin($kind)]} {
      continue
    }
    set target ""
    foreach size [list $drive 1 2] {
      set candidate [$db findMaster [string map [list __${kind}_${drive} __$twin($kind)_$size] $name]]
      if {$candidate ne "NULL" && $candidate ne ""} {
        set target $candidate
        break
      }
    }
    if {$target eq ""} {
      lappend missing $name
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $target $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops"
  if {[llength $missing] > 0} {
    error "scan: no scan twin for [lsort -unique $missing]"
  }
  set plain [scan_plain_flops]
  if {[llength $plain] > 0} {
    error "scan: [llength $plain] flops are left without scan, such as [lindex $plain 0]"
  }
}

# List flops that have a clock but no scan input
proc scan_plain_flops {} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {__s?dlclkp|__dlclkp} $name]} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    }
  }
  return $plain
}

# Follow a clock pin back through gates and buffers to its port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Tell whether a flop must not end a chain: a synchroniser stage or a constant input
proc scan_end_allowed {inst domain domains_name} {
  global scan_end_exclude
  upvar $domains_name domains
  foreach pattern $scan_end_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {conb} $master]} {
      return 0
    }
    set driver_name [$driver getName]
    if {[info exists domains($driver_name)] && $domains($driver_name) ne $domain} {
      return 0
    }
  }
  return 1
}

# Order flops along strips that run alternately east and west, ending eastward
proc scan_order {flops} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set top [tcl::mathfunc::max {*}$ys]
  set strip [expr {max(1.0, sqrt(double($width) * $height / $count))}]
  set strips [expr {int(ceil(($height + 1) / $strip))}]
  set rows {}
  foreach flop $flops x $xs y $ys {
    lappend rows [list [expr {int(($top - $y) / $strip)}] $x $flop]
  }
  set ordered {}
  for {set index 0} {$index < $strips} {incr index} {
    set members [lsearch -all -inline -index 0 -integer $rows $index]
    if {($strips - 1 - $index) % 2 == 0} {
      set members [lsort -integer -increasing -index 1 $members]
    } else {
      set members [lsort -integer -decreasing -index 1 $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 2]
    }
  }
  return $ordered
}

# Stitch the chains by location after the first global placement
proc scan_stitch {} {
  global scan_clock_chains scan_ring_chains scan_chain_limit scan_enable_fanout scan_enable_buffer report_dir
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Sort the scan flops by clock domain
  set flops(clk) {}
  set flops(ring_clk) {}
  array set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![info exists flops($root)]} {
      error "scan: [$inst getName] is clocked from '$root', outside the scan clocks"
    }
    lappend flops($root) $inst
    set domains([$inst getName]) $root
  }
  puts "scan: [llength $flops(clk)] clk flops, [llength $flops(ring_clk)] ring_clk flops"

  # Cut the clk flops into bands from north to south, one chain each
  set chains {}
  set keyed {}
  foreach flop $flops(clk) {
    lappend keyed [list [lindex [$flop getLocation] 1] $flop]
  }
  set clk_sorted [lmap item [lsort -integer -decreasing -index 0 $keyed] {lindex $item 1}]
  set per_chain [expr {int(ceil(double([llength $clk_sorted]) / $scan_clock_chains))}]
  for {set chain 0} {$chain < $scan_clock_chains} {incr chain} {
    set band [lrange $clk_sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [list clk [scan_order $band]]
  }
  lappend chains [list ring_clk [scan_order $flops(ring_clk)]]

  # Wire each chain from its scan_in to its scan_out
  set mode_net [[$block findBTerm scan_mode] getNet]
  if {$mode_net eq "NULL"} {
    error "scan: scan_mode drives nothing, so no chain end can be gated"
  }
  set report [open $report_dir/scan_chains.rpt w]
  set sce_loads {}
  set bit 0
  foreach entry $chains {
    lassign $entry domain members
    set length [llength $members]
    if {$length == 0 || $length >= $scan_chain_limit} {
      error "scan: chain $bit has $length flops"
    }

    # Move an allowed flop to the end of the chain
    set last [expr {$length - 1}]
    while {$last >= 0 && ![scan_end_allowed [lindex $members $last] $domain domains]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $bit has no flop that may end it"
    }
    if {$last != $length - 1} {
      set moved [lindex $members $last]
      set members [linsert [lreplace $members $last $last] end $moved]
    }

    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$bit"]
      $in_port connect $in_net
    }
    set previous $in_net
    foreach flop $members {
      connect_pin [$flop findITerm SCD] $previous
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set previous [$q getNet]
      lassign [$flop getLocation] x y
      lappend sce_loads [list [$flop findITerm SCE] $x $y]
    }

    # Drive scan_out from the last flop through an AND gate with scan_mode, as the interface requires.
    # A gate that the netlist already has on the port is reused, and a tie on the port is removed.
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set old [$out_port getNet]
    set gate ""
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [regexp {__and2_} [[[$iterm getInst] getMaster] getName]]} {
          set candidate [$iterm getInst]
          foreach pin {A B} other {B A} {
            if {[[$candidate findITerm $pin] getNet] eq $mode_net} {
              set gate $candidate
              set gate_input $other
            }
          }
        }
      }
    }
    if {$gate ne ""} {
      connect_pin [$gate findITerm $gate_input] $previous
    } else {
      if {$old ne "NULL"} {
        $out_port disconnect
        set drivers [$old getITerms]
        if {[llength $drivers] == 1 && [llength [$old getBTerms]] == 0} {
          set tie_inst [[lindex $drivers 0] getInst]
          odb::dbNet_destroy $old
          set used 0
          foreach iterm [$tie_inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie_inst
          }
        }
      }
      set out_net [odb::dbNet_create $block "scan_out_$bit"]
      $out_port connect $out_net
      set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_2] "scan_out_gate_$bit"]
      lassign [[lindex $members end] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      connect_pin [$gate findITerm A] $previous
      connect_pin [$gate findITerm B] $mode_net

      # Drive the port through a buffer, as every other output port is
      set gated_net [odb::dbNet_create $block "scan_out_gated_$bit"]
      connect_pin [$gate findITerm X] $gated_net
      set port_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$bit"]
      $port_buffer setLocation $x $y
      $port_buffer setPlacementStatus PLACED
      connect_pin [$port_buffer findITerm A] $gated_net
      connect_pin [$port_buffer findITerm X] $out_net
    }

    puts $report "chain $bit $domain $length [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "scan: chain $bit ($domain) holds $length flops"
    incr bit
  }
  close $report

  # Hang the test input of every clock gate that synthesis inferred on scan_en.
  # Synthesis ties it low, so the flops behind a closed gate would not shift. The RTL's own gates keep scan_mode.
  set scan_mode_net [[$block findBTerm scan_mode] getNet]
  set inferred_gates 0
  foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
      continue
    }
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq $scan_mode_net} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend sce_loads [list $sce $x $y]
    incr inferred_gates
  }
  puts "scan: $inferred_gates inferred clock gates take their test input from scan_en"

  # Drive scan_en and scan_mode from their ports through trees with a root buffer each.
  # The root is placed by hand, because buffer_ports leaves out an input under case analysis.
  foreach port_name {scan_en scan_mode} prefix {scan_enable scan_mode} {
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    if {$port_name eq "scan_en"} {
      set loads $sce_loads
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block scan_en]
        $port connect $port_net
      }
    } else {
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set top_loads [buffer_tree $loads $prefix $scan_enable_fanout $scan_enable_buffer]
    set root [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] ${prefix}_root]
    set root_net [odb::dbNet_create $block ${prefix}_root_net]
    set sum_x 0
    set sum_y 0
    foreach load $top_loads {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    $root setLocation [expr {$sum_x / [llength $top_loads]}] [expr {$sum_y / [llength $top_loads]}]
    $root setPlacementStatus PLACED
    connect_pin [$root findITerm A] $port_net
    connect_pin [$root findITerm X] $root_net
    foreach load $top_loads {
      connect_pin [lindex $load 0] $root_net
    }
    puts "scan: $port_name drives [llength $top_loads] loads or tree buffers through one root buffer"
  }
}
