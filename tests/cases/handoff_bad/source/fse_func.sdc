create_clock -name clk -period 9.09 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 3.6 [get_ports {rst_n data_in[*]}]
set_output_delay -clock clk 4.1 [get_ports data_out]
