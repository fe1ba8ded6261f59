rtl/fse_sync.sv
rtl/fse_reset_sync.sv
rtl/fse_clock_gate.sv
rtl/fse_skid.sv
rtl/fse_sram.sv
rtl/fse_ring.sv
rtl/fse_ctrl.sv
rtl/fse_stream_in_port.sv
rtl/fse_stream_in.sv
rtl/fse_resample_kernel.sv
rtl/fse_resample_cubic.sv
rtl/fse_resample_linear.sv
rtl/fse_resample_fifo.sv
rtl/fse_resample_window.sv
rtl/fse_resample.sv
rtl/fse_focus_fifo.sv
rtl/fse_focus_energy.sv
rtl/fse_focus_sum.sv
rtl/fse_focus.sv
rtl/fse_mapupd_code.sv
rtl/fse_mapupd.sv
rtl/fse_smooth_range.sv
rtl/fse_smooth_divider.sv
rtl/fse_smooth_fifo.sv
rtl/fse_smooth_lane.sv
rtl/fse_smooth.sv
rtl/fse_blend.sv
rtl/fse_stream_out.sv
rtl/fse_top.sv
