# Clock gating of the 120 MHz grade

# Keep registers by name alone
# Without set_keep_registers the synthesis may drop or join registers that are constant or equal to others,
# and it can turn enables into gates; the register record lists what went.

# Gate shared enables with the test-enabled gate
# At most ten flops behind one sdlclkp_4, which holds the clock pin slew at tt under 150 ps. The layout hangs
# each gate's test input on scan_en.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -max_bits 10
