# 120 MHz grade settings

# Updated kit
set kit_dir [setting LAYOUT_KIT_DIR $root_dir/build/eco/kit]
set tech_lef $kit_dir/sky130_fd_sc_hd__nom.tlef
set slow_lib $kit_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules(slow) $kit_dir/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $kit_dir/rules.openrcx.sky130A.min.calibre

# Outline
# Keep the die of the 110 MHz grade, since the grade drops into its place in the top level.
# A little over the edge, so that the core's snapping to whole sites and rows keeps it.
set die_width 1197.841
set die_height 3593.121




# Clock balance
set clock_balance $flow_dir/fast/clock_balance.tcl
set clock_balance_threshold 0.04
set clock_balance_buffer_threshold 0.10
set clock_balance_max_slew [setting LAYOUT_CLOCK_BALANCE_MAX_SLEW 0.20]
set clock_balance_sizes [setting LAYOUT_CLOCK_BALANCE_SIZES {
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
}]
set clock_balance_buffers {
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
}
