VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 1 ;
  - memory sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 0 0 N
END COMPONENTS
END DESIGN
