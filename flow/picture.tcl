# Layout pictures

source [file join [file dirname [file normalize [info script]]] config.tcl]

# Read the layout without timing views
# The DEF is read because OpenROAD refuses final.odb, whose schema revision is newer than its own.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $layout_dir/final.def

set picture_dir [setting PICTURE_DIR $report_dir]
file mkdir $picture_dir
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_x [expr {[$die dx] / $dbu}]
set die_y [expr {[$die dy] / $dbu}]

# Draw the small picture at about 600 pixels tall
set resolution [expr {$die_y / 600.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $picture_dir/layout.png
puts "picture: wrote $picture_dir/layout.png at [format %.2f $resolution] um a pixel"

# Find the macro rows, north first
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_bottoms {}
set row_tops {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend row_bottoms [expr {[$box yMin] / $dbu}]
  lappend row_tops [expr {[$box yMax] / $dbu}]
}
set row_bottoms [lsort -real -decreasing -unique $row_bottoms]
set row_tops [lsort -real -decreasing -unique $row_tops]
if {[llength $row_bottoms] < 3 || [llength $row_bottoms] != [llength $row_tops]} {
  error "picture: expected three or more macro rows, found [llength $row_bottoms] bottoms and [llength $row_tops] tops"
}
set channel [expr {[lindex $row_bottoms 0] - [lindex $row_tops 1]}]
set middle_row [expr {[llength $row_bottoms] / 2}]

# Find the column edges
set west_inner 0.0
set east_inner $die_x
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] / $dbu < $die_x / 2.0} {
    set west_inner [expr {max($west_inner, [$box xMax] / $dbu)}]
    set west_outer [expr {[$box xMin] / $dbu}]
    set west_middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    set east_inner [expr {min($east_inner, [$box xMin] / $dbu)}]
    set east_outer [expr {[$box xMax] / $dbu}]
  }
}
if {![info exists west_outer] || ![info exists east_outer]} {
  error "picture: expected a macro column on each side of the die"
}
puts "picture: [llength $macros] macros in [llength $row_bottoms] rows, central channel\
  [format %.2f [expr {$east_inner - $west_inner}]] um, macro channel [format %.2f $channel] um"

# Run the rest in the offscreen GUI, because labels, rulers, highlights and display settings are refused without it
gui::show {
  # Show cells and macro outlines with their pins, without physical cells or obstructions
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Misc/Instances/Names visible false
  gui::set_display_controls Misc/Instances/Blockages visible false
  gui::set_display_controls Misc/Instances/Pins visible true

  # Colour the layers, half transparent
  set layer_colors {met1 #4c6fd0 met2 #c04848 met3 #48a854 met4 #c89018 met5 #9a7cff}
  foreach {layer color} $layer_colors {
    gui::set_display_controls Layers/$layer color ${color}90
  }

  # Label the macros with their short names
  foreach inst $macros {
    set box [$inst getBBox]
    if {[regexp {([^.]+)\.u_macro$} [$inst getName] -> short]} {
      regsub {^u_} $short {} short
    } else {
      set short [$inst getName]
    }
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      $short center white 20
  }

  # Label the clock pins
  foreach name {clk ring_clk} anchor {{top left} {top right}} {
    set box [[$block findBTerm $name] getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$die_y - 2.0}] $name $anchor white 14
  }

  # Measure the central channel and the corridors in two rows, and every macro channel
  foreach row [list 0 $middle_row] {
    set y [expr {([lindex $row_bottoms $row] + [lindex $row_tops $row]) / 2.0}]
    gui::add_ruler $west_inner $y $east_inner $y
    gui::add_ruler 0 $y $west_outer $y
    gui::add_ruler $east_outer $y $die_x $y
  }
  for {set row 1} {$row < [llength $row_bottoms]} {incr row} {
    gui::add_ruler $west_middle [lindex $row_tops $row] $west_middle [lindex $row_bottoms [expr {$row - 1}]]
  }

  # Highlight the clock trunks from the north pins down
  foreach net {clk ring_clk} {
    gui::highlight_net $net 2
  }
  set trunk_buffers 0
  foreach inst [$block getInsts] {
    if {[regexp {^(ring_)?clk_trunk[0-9]+$} [$inst getName]]} {
      gui::highlight_inst [$inst getName] 2
      incr trunk_buffers
    }
  }
  puts "picture: highlighted $trunk_buffers trunk buffers"
  foreach net [$block getNets] {
    if {[regexp {^(ring_)?clk_trunk[0-9]+$} [$net getName]]} {
      gui::highlight_net [$net getName] 2
    }
  }

  # Write the source and the colours below the die
  set source [file join $layout_dir final.def]
  if {[string first $root_dir/ $source] == 0} {
    set source [string range $source [string length $root_dir/] end]
  }
  set margin 60.0
  set legend_height 150.0
  gui::add_label -$margin -56 $source {top left} white 12
  set x -$margin
  foreach {layer color} [concat $layer_colors {{clock trunks} #00ffff}] {
    gui::add_label $x -92 $layer {top left} $color 12
    set x [expr {$x + ($die_x + 2 * $margin) / 6.0}]
  }

  # Draw the whole die at about 1800 pixels tall without the supply straps, which would hide the channels
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  set resolution [expr {$die_y / 1800.0}]
  save_image -resolution $resolution -area [list -$margin -$legend_height [expr {$die_x + $margin}] [expr {$die_y + $margin}]] \
    $picture_dir/layout_die.png
  puts "picture: wrote $picture_dir/layout_die.png at [format %.2f $resolution] um a pixel"

  # Label the macro pin groups inside the edge that holds most of each group
  foreach inst $macros {
    set box [$inst getBBox]
    array unset groups
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      regsub {\[.*} [[$iterm getMTerm] getName] {} base
      set pin [$iterm getBBox]
      lappend groups($base) [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    foreach base [array names groups] {
      set count [expr {[llength $groups($base)] / 2}]
      if {$count < 4 && ![string match clk* $base]} {
        continue
      }
      array unset sides
      set sum_x 0
      set sum_y 0
      foreach {x y} $groups($base) {
        set distances [list \
          [expr {$y - [$box yMin]}] bottom \
          [expr {[$box yMax] - $y}] top \
          [expr {$x - [$box xMin]}] west \
          [expr {[$box xMax] - $x}] east]
        incr sides([lindex [lsort -stride 2 -integer $distances] 1])
        incr sum_x $x
        incr sum_y $y
      }
      set side [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get sides]] 0]
      set x [expr {$sum_x / $dbu / $count}]
      set y [expr {$sum_y / $dbu / $count}]
      switch $side {
        bottom {
          set y [expr {[$box yMin] / $dbu + 2.0}]
          set anchor {bottom center}
        }
        top {
          set y [expr {[$box yMax] / $dbu - 2.0}]
          set anchor {top center}
        }
        west {
          set x [expr {[$box xMin] / $dbu + 2.0}]
          set anchor {left center}
        }
        east {
          set x [expr {[$box xMax] / $dbu - 2.0}]
          set anchor {right center}
        }
      }
      gui::add_label $x $y $base $anchor #ffe070 12
    }
  }

  # Draw the wires fainter in the crops so that the cells show through, and show the straps
  foreach {layer color} $layer_colors alpha {40 40 60 60 90} {
    gui::set_display_controls Layers/$layer color $color$alpha
  }
  gui::set_display_controls Nets/Power visible true
  gui::set_display_controls Nets/Ground visible true

  # Draw the north end down to the middle of the first macro channel
  set margin 8.0
  set bottom [expr {[lindex $row_bottoms 0] - $channel / 2.0}]
  save_image -resolution 0.5 -area [list -$margin $bottom [expr {$die_x + $margin}] [expr {$die_y + $margin}]] \
    $picture_dir/layout_north.png
  puts "picture: wrote $picture_dir/layout_north.png from y [format %.1f $bottom] um at 0.50 um a pixel"

  # Draw the middle macro row with its channels
  set bottom [expr {[lindex $row_bottoms $middle_row] - $channel}]
  set top [expr {[lindex $row_tops $middle_row] + $channel}]
  save_image -resolution 0.5 -area [list -$margin $bottom [expr {$die_x + $margin}] $top] $picture_dir/layout_row.png
  puts "picture: wrote $picture_dir/layout_row.png from y [format %.1f $bottom] to [format %.1f $top] um at 0.50 um a pixel"
} false
