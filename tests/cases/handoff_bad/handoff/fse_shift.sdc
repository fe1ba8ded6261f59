# The hand-off's copy: this build's value in place of the lookup
set crossing_bound 8.33
create_clock -name clk -period 40.0 [get_ports clk]
set_input_delay -clock clk 18.0 [get_ports {rst_n scan_en data_in[*]}]
set_output_delay -clock clk 16.0 [get_ports data_out]
set_max_delay 8.33 -ignore_clock_latency -from [get_ports rst_n]
