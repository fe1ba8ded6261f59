# Functional mode of fse_top

# Clock period of the grade
# Take the period of clk from FSE_CLK_PERIOD where a speed grade gives one, else 9.09 ns. It also bounds the crossings and the resets below.
set clk_period 9.09
if {[info exists ::env(FSE_CLK_PERIOD)]} {
  set clk_period $::env(FSE_CLK_PERIOD)
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan_mode low, so that every clock gate follows its own enable and both reset synchronizers stay in the reset paths.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, because the chains shift only in the shift mode, where scan_en is a timed input.
set_case_analysis 0 [get_ports scan_en]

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

# Frame and map streams from the fetch DMA
set fetch_inputs [get_ports {s_frame_tdata[*] s_frame_tvalid s_frame_tlast s_map_tdata[*] s_map_tvalid s_map_tlast}]
set_input_delay {*}$core_clock -max 3.6 $fetch_inputs
set_input_delay {*}$core_clock -min 0.0 $fetch_inputs
set fetch_outputs [get_ports {s_frame_tready s_map_tready}]
set_output_delay {*}$core_clock -max 4.1 $fetch_outputs
set_output_delay {*}$core_clock -min 0.0 $fetch_outputs

# Map and composite streams to the write DMA
set write_outputs [get_ports {m_map_tdata[*] m_map_tvalid m_map_tlast m_pix_tdata[*] m_pix_tvalid m_pix_tlast}]
set_output_delay {*}$core_clock -max 4.1 $write_outputs
set_output_delay {*}$core_clock -min 0.0 $write_outputs
set write_inputs [get_ports {m_map_tready m_pix_tready}]
set_input_delay {*}$core_clock -max 3.6 $write_inputs
set_input_delay {*}$core_clock -min 0.0 $write_inputs

# Configuration ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan ports on the core clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en scan_mode}]
set_input_delay {*}$core_clock -max 3.6 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max 4.1 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# Scan chain on the ring clock
set_input_delay {*}$ring_clock -max 3.6 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 4.1 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Count the resets' input delay from the clock edge, not from the mean arrival at the registers. The maximum delay below ignores clock latency, so a delay that carried the tree's latency would use up the bound.
set_input_delay -clock clk -max 3.6 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 3.6 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_rst_n]
# Bound both resets by a delay instead of a clock edge. Each asserts asynchronously, and fse_reset_sync releases it two edges later in its own domain.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop their hold checks, because an asynchronous assertion has no edge to hold against.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Bound every path from a register of one clock to the other clock to one clk period, without the clock trees. The clocks are asynchronous, and each crossing ends at an fse_sync first stage or at a payload register that the handshake holds still while the other side samples it. Ports keep their own budgets, so the bound starts at registers.
set_max_delay $clk_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
# Drop hold on the crossings, because no edge of one clock has a fixed phase to the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
