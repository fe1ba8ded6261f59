# Unit placement guides of the 120 MHz grade

# Find the macro rows from the west column, north first, and the central channel
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set west_boxes {}
set east_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
    lappend west_boxes [list [$box yMin] [$box yMax] [$box xMax]]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
  }
}
set macro_rows_found [lsort -integer -decreasing -index 1 $west_boxes]
set channel_left [expr {[lindex $macro_rows_found 0 2] + $halo_dbu}]
set channel_right [expr {$east_left - $halo_dbu}]

# Span rows first to last of the central channel, to the middle of the macro channels beyond them
proc row_band {first last} {
  global macro_rows_found core channel_left channel_right
  set count [llength $macro_rows_found]
  if {$first == 1} {
    set top [$core yMax]
  } else {
    set top [expr {([lindex $macro_rows_found [expr {$first - 1}] 1] + [lindex $macro_rows_found [expr {$first - 2}] 0]) / 2}]
  }
  if {$last == $count} {
    set bottom [$core yMin]
  } else {
    set bottom [expr {([lindex $macro_rows_found [expr {$last - 1}] 0] + [lindex $macro_rows_found $last 1]) / 2}]
  }
  return [list $channel_left $bottom $channel_right $top]
}

# Span the core's whole width beyond the first or the last macro row
set north_end [list [$core xMin] [expr {[lindex $macro_rows_found 0 1] + $halo_dbu}] [$core xMax] [$core yMax]]
set south_end [list [$core xMin] [$core yMin] [$core xMax] [expr {[lindex $macro_rows_found end 0] - $halo_dbu}]]

# Gather the cells whose names match into one guide, leaving those that a fence already holds
proc guide {name boxes patterns {exclude {}}} {
  global block
  set region [odb::dbRegion_create $block guide_$name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region guide_$name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$exclude ne "" && [string match $exclude $inst_name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "guides: no cell matches the guide $name"
  }
  puts "guides: $count cells in $name"
}

# Keep the ring node, the control and the frame input beside the north pins
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set north_box [list [expr {$centre - round($north_box_width / 2 * $dbu)}] [expr {max([lindex $north_end 1], [$core yMax] - round($north_box_height * $dbu))}] \
  [expr {$centre + round($north_box_width / 2 * $dbu)}] [$core yMax]]
guide north [list $north_box] {u_ring.* u_ctrl.* u_stream_in.u_frame_port.*} {u_ring.ring_out_*}

# Keep the stream outputs in a strip at the east end of the central channel, from the composite's pin channel to the map's
set strip_left [expr {$channel_right - round($output_strip_width * $dbu)}]
set output_box [list $strip_left [lindex [row_band 5 5] 1] $channel_right [lindex [row_band 2 2] 3]]
guide stream_output [list $output_box] {u_stream_out.*}

# Guide the units to the rows of the floorplan table, the resampler round the north box
proc west_of_strip {box} {
  global strip_left
  lassign $box left bottom right top
  return [list $left $bottom $strip_left $top]
}
lassign $north_end left bottom right top
set resample_boxes [list \
  [list $left $bottom [lindex $north_box 0] $top] \
  [list [lindex $north_box 2] $bottom $right $top] \
  [list [lindex $north_box 0] $bottom [lindex $north_box 2] [lindex $north_box 1]] \
  [row_band 1 1]]
guide resample $resample_boxes {u_resample.*}
guide blend [list [west_of_strip [row_band 2 2]]] {u_blend.*}
guide focus [list [west_of_strip [row_band 3 4]]] {u_focus.* u_stream_in.u_map_port.*}
guide map_update [list [west_of_strip [row_band 5 5]]] {u_mapupd.*}
guide smooth [list [row_band 6 7] $south_end] {u_smooth.*}

# Give each cell outside the guides, the ring's output stage aside, the guide that most of its neighbours have.
# Guides close their rows to every cell outside them, so the few left over stand in the macro channels.
set joined 0
set left_over 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || [string match u_ring.ring_out_* [$inst getName]]} {
    continue
  }
  array unset votes
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $guide_vote_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set region [[$other getInst] getRegion]
      if {$region ne "NULL" && [string match guide_* [$region getName]]} {
        incr votes([$region getName])
      }
    }
  }
  set best ""
  foreach name [array names votes] {
    if {$best eq "" || $votes($name) > $votes($best)} {
      set best $name
    }
  }
  if {$best eq ""} {
    incr left_over
    continue
  }
  [$block findRegion $best] addInst $inst
  incr joined
}
puts "guides: $joined other cells joined their neighbours' guides, $left_over left without one"
