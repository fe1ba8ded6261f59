VERSION 5.8 ;
MACRO fse_top
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN clk DIRECTION INPUT ; USE SIGNAL ; END clk
  PIN rst_n DIRECTION INPUT ; USE SIGNAL ; END rst_n
  PIN scan_en DIRECTION INPUT ; USE SIGNAL ; END scan_en
  PIN data_in[0] DIRECTION INPUT ; USE SIGNAL ; END data_in[0]
  PIN data_in[1] DIRECTION INPUT ; USE SIGNAL ; END data_in[1]
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END fse_top
END LIBRARY
