# Pin placement

set stage_name pins
set stage_input 1_floorplan
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Find the macro rows from the west column, north first
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend edges [list [$box yMax] [$box yMin] [$box xMin]]
  }
}
set column_left [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 2}]]
set rows [lsort -integer -decreasing -index 0 [lsearch -all -inline -index 2 -integer $edges $column_left]]

# Span each region on the west and east edges, from north to south
set span(end_north) [list [expr {double([lindex $rows 0 0]) / $dbu}] $die_top]
for {set index 1} {$index < [llength $rows]} {incr index} {
  set span(channel_$index) [list [expr {double([lindex $rows $index 0]) / $dbu}] [expr {double([lindex $rows [expr {$index - 1}] 1]) / $dbu}]]
}
set span(end_south) [list $die_bottom [expr {double([lindex $rows end 1]) / $dbu}]]

# Span the centre of the north and south edges over the central channel
set core [$block getCoreArea]
set centre [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set span(centre) [list [expr {$centre - 100}] [expr {$centre + 100}]]

# Place each region's pins in file order, centred in the region
foreach side {west east north south} {
  set file [open $pin_dir/$side.pins]
  set groups {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] eq "region"} {
      set region [lindex $line 1]
      lappend groups $region
      set members($side,$region) {}
      continue
    }
    lappend members($side,$region) $line
  }
  close $file

  foreach region $groups {
    lassign $span($region) low high
    set names $members($side,$region)
    set count [llength $names]
    set length [expr {($count - 1) * $pin_pitch($side)}]
    if {$length > $high - $low - 2 * $pin_pitch($side)} {
      error "pins: $count pins do not fit $side $region"
    }
    if {$side in {west east}} {
      set start [expr {($low + $high + $length) / 2.0}]
      set step [expr {-$pin_pitch($side)}]
    } else {
      set start [expr {($low + $high - $length) / 2.0}]
      set step $pin_pitch($side)
    }
    set index 0
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: no port $name"
      }
      set along [expr {$start + $index * $step}]
      switch $side {
        west {set location [list $die_left $along]}
        east {set location [list $die_right $along]}
        north {set location [list $along $die_top]}
        south {set location [list $along $die_bottom]}
      }
      place_pin -pin_name $name -layer $pin_layer($side) -location $location -force_to_die_boundary
      set placed($name) 1
      incr index
    }
    puts "pins: [format %3d $count] on the $side edge in $region"
  }
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![info exists placed([$bterm getName])]} {
    error "pins: port [$bterm getName] is in no pin order file"
  }
}

write_db $layout_dir/2_pins.odb
write_def $layout_dir/2_pins.def
