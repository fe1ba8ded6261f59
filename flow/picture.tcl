# Layout picture

source [file join [file dirname [file normalize [info script]]] config.tcl]

# Read the layout without timing views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $layout_dir/final.def

# Draw the die at about 600 pixels tall
set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {double([$die dy]) / [$block getDefUnits]}]
set resolution [expr {$height / 600.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $report_dir/layout.png
puts "picture: wrote $report_dir/layout.png at [format %.2f $resolution] um a pixel"
