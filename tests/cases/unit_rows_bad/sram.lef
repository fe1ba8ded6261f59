VERSION 5.7 ;
MACRO sky130_sram_1kbyte_1rw1r_32x256_8
  CLASS BLOCK ;
  SIZE 479.78 BY 397.5 ;
END sky130_sram_1kbyte_1rw1r_32x256_8
END LIBRARY
