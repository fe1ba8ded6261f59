set crossing_bound 9.09
if {[info exists ::env(FSE_CLK_PERIOD)]} {
  set crossing_bound $::env(FSE_CLK_PERIOD)
}
create_clock -name clk -period 40.0 [get_ports clk]
set_input_delay -clock clk 18.0 [get_ports {rst_n scan_en data_in[*]}]
set_output_delay -clock clk 16.0 [get_ports data_out]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
