library (fse_top_shift_tt_025C_1v80) {
  nom_temperature : 25.0 ;
  nom_voltage : 1.80 ;
  cell (fse_top) {
    pin (clk) { direction : input ; clock : true ; }
    pin (rst_n) { direction : input ;
      timing () { related_pin : "clk" ; timing_type : setup_rising ; }
      timing () { related_pin : "clk" ; timing_type : hold_rising ; }
    }
    pin (scan_en) { direction : input ;
      timing () { related_pin : "clk" ; timing_type : setup_rising ; }
      timing () { related_pin : "clk" ; timing_type : hold_rising ; }
    }
    pin (data_in[0]) { direction : input ;
      timing () { related_pin : "clk" ; timing_type : setup_rising ; }
      timing () { related_pin : "clk" ; timing_type : hold_rising ; }
    }
    pin (data_in[1]) { direction : input ;
      timing () { related_pin : "clk" ; timing_type : setup_rising ; }
      timing () { related_pin : "clk" ; timing_type : hold_rising ; }
    }
    pin (data_out) { direction : output ;
      timing () { related_pin : "clk" ; timing_type : rising_edge ;
        cell_rise (scalar) { values ("4.3") ; }
        cell_fall (scalar) { values ("4.4") ; }
      }
    }
  }
}
