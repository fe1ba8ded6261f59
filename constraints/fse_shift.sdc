# Scan shift mode of fse_top

# Crossing bound of the grade
# Take the bound from FSE_CLK_PERIOD where a speed grade gives one, else the 9.09 ns period of clk in the functional mode.
set crossing_bound 9.09
if {[info exists ::env(FSE_CLK_PERIOD)]} {
  set crossing_bound $::env(FSE_CLK_PERIOD)
}

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan_mode high, so that every clock gate is open and both resets reach their flops around the synchronizers. scan_en stays a timed input.
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# Cap every net at 0.75 ns. The SRAM address and mask pins ask for 0.04 ns, which no cell of the kit meets, so they are held to this cap instead.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because its only view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Inputs on the core clock
set core_inputs [get_ports {s_frame_tdata[*] s_frame_tvalid s_frame_tlast s_map_tdata[*] s_map_tvalid s_map_tlast m_map_tready m_pix_tready rst_n scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max 18.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

# Outputs on the core clock
set core_outputs [get_ports {s_frame_tready s_map_tready m_map_tdata[*] m_map_tvalid m_map_tlast m_pix_tdata[*] m_pix_tvalid m_pix_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ring ports and the ring chain
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame ring_rst_n scan_in[8]}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[8]}]
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan enable to both domains
set_input_delay {*}$core_clock -max 18.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 18.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0.0 -add_delay [get_ports scan_en]

# Crossings between clk and ring_clk
# Bound every path from a register of one clock to the other clock to one clk period, without the clock trees, as in the functional mode. Ports keep their 18 ns budgets, so the bound starts at registers. The two clocks enter on their own pins with no fixed phase, and no chain crosses from one to the other.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
# Drop hold on the crossings, because no edge of one clock has a fixed phase to the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
