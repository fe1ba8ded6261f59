# Buffer trees by location

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Split the loads by location into groups of at most fanout, and drive each group from a new buffer.
# Loads are {iterm x y} in database units; the new buffers' inputs are returned in the same form, unconnected.
proc buffer_level {loads prefix level fanout master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set groups [list $loads]
  set done {}
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] <= $fanout} {
      lappend done $group
      continue
    }
    set xs {}
    set ys {}
    foreach load $group {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x > $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  set drivers {}
  set index 0
  foreach group $done {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name "${prefix}_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    # Name the net apart from its buffer, since netlist readers refuse a cell and a net of one name
    set net [odb::dbNet_create $block ${name}_net]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    connect_pin [$buffer findITerm X] $net
    foreach load $group {
      connect_pin [lindex $load 0] $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# Build levels of one buffer master until at most fanout loads are left, and return those loads
proc buffer_tree {loads prefix fanout master_name} {
  set level 0
  while {[llength $loads] > $fanout} {
    set loads [buffer_level $loads $prefix $level $fanout $master_name]
    incr level
  }
  return $loads
}
