VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1298580 3895040 ) ;
ROW ROW_0 unithd 15180 5440 FS DO 2757 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 15180 8160 N DO 2757 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 15180 3886880 FS DO 2757 BY 1 STEP 460 0 ;
COMPONENTS 16 ;
    - u_focus.u_energy0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 1742650 ) FN ;
    - u_focus.u_energy1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 803620 1742650 ) N ;
    - u_focus.u_energy2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 1280350 ) FN ;
    - u_focus.u_energy3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 803620 1280350 ) N ;
    - u_focus.u_luma0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 803620 2667250 ) N ;
    - u_focus.u_luma1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 2204950 ) FN ;
    - u_focus.u_luma2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 803620 2204950 ) N ;
    - u_resample.u_src0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 3129550 ) N ;
    - u_resample.u_src1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 803620 3131400 ) N ;
    - u_resample.u_src2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 2667250 ) FN ;
    - u_smooth.u_smooth0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 818050 ) FN ;
    - u_smooth.u_smooth1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 803620 818050 ) N ;
    - u_smooth.u_smooth2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 15180 355750 ) FN ;
    - u_smooth.u_smooth3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 803620 355750 ) N ;
    - u_ctrl.state_reg\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 496000 3200000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 600000 5440 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -240 ) ( 70 240 )
        + PLACED ( 650210 3894800 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 1298180 3600000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -400 -150 ) ( 400 150 )
        + PLACED ( 1298180 3600000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 15180 5440 ) ( 1283400 5440 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_ctrl.state_reg\[0\] CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
