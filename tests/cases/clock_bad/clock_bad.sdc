# Clock and ports of clock_bad

create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 2.0 [get_ports din]
set_output_delay -clock clk 2.0 [get_ports dout]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports din]
set_load 0.020 [all_outputs]

# Load the SRAM clock chain as short wires would, so that the chain is late at the fast corner too
set_load 0.01 [get_nets {sram_clock[*]}]
