create_clock -name clk -period 40.0 [get_ports clk]
set_input_delay -clock clk 18.0 [get_ports {rst_n scan_en data_in[*]}]
set_output_delay -clock clk 16.0 [get_ports data_out]
