VERSION 5.8 ;
DESIGN fse_top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( u_ctrl.state_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
