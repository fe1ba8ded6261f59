set clk_period 9.09
if {[info exists ::env(FSE_CLK_PERIOD)]} {
  set clk_period $::env(FSE_CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 3.6 [get_ports {rst_n data_in[*]}]
set_output_delay -clock clk 4.1 [get_ports data_out]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
