VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN missing_sram ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1197840 3593120 ) ;
COMPONENTS 17 ;
    - u_resample.u_src0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 2984650 ) FN ;
    - u_resample.u_src1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 702880 2984650 ) N ;
    - u_resample.u_src2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 2522350 ) FN ;
    - u_focus.u_luma0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 702880 2522350 ) N ;
    - u_focus.u_luma1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 2060050 ) FN ;
    - u_focus.u_luma2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 702880 2060050 ) N ;
    - u_focus.u_energy0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 1597750 ) FN ;
    - u_focus.u_energy1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 702880 1597750 ) N ;
    - u_focus.u_energy2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 1135450 ) FN ;
    - u_focus.u_energy3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 702880 1135450 ) N ;
    - u_smooth.u_smooth0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 673150 ) FN ;
    - u_smooth.u_smooth1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 702880 673150 ) N ;
    - u_smooth.u_smooth2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 210850 ) FN ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 28980 5440 ) N ;
    - u_ring.count_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 600000 1300000 ) N ;
    - u_smooth.sum_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 600000 100000 ) FS ;
    - load_slew1 sky130_fd_sc_hd__buf_4 + SOURCE TIMING + PLACED ( 600000 3400000 ) N ;
END COMPONENTS
END DESIGN
