VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 unithd 0 0 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 0 5440 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 0 8160 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 0 10880 N DO 40 BY 1 STEP 460 0 ;
COMPONENTS 20 ;
    - cell0 sky130_fd_sc_hd__buf_8 + PLACED ( 0 0 ) N ;
    - cell1 sky130_fd_sc_hd__buf_8 + PLACED ( 4600 0 ) N ;
    - cell2 sky130_fd_sc_hd__buf_8 + PLACED ( 9200 0 ) N ;
    - cell3 sky130_fd_sc_hd__buf_8 + PLACED ( 13800 0 ) N ;
    - cell4 sky130_fd_sc_hd__buf_8 + PLACED ( 0 2720 ) N ;
    - cell5 sky130_fd_sc_hd__buf_8 + PLACED ( 4600 2720 ) N ;
    - cell6 sky130_fd_sc_hd__buf_8 + PLACED ( 9200 2720 ) N ;
    - cell7 sky130_fd_sc_hd__buf_8 + PLACED ( 13800 2720 ) N ;
    - cell8 sky130_fd_sc_hd__buf_8 + PLACED ( 0 5440 ) N ;
    - cell9 sky130_fd_sc_hd__buf_8 + PLACED ( 4600 5440 ) N ;
    - cell10 sky130_fd_sc_hd__buf_8 + PLACED ( 9200 5440 ) N ;
    - cell11 sky130_fd_sc_hd__buf_8 + PLACED ( 13800 5440 ) N ;
    - cell12 sky130_fd_sc_hd__buf_8 + PLACED ( 0 8160 ) N ;
    - cell13 sky130_fd_sc_hd__buf_8 + PLACED ( 4600 8160 ) N ;
    - cell14 sky130_fd_sc_hd__buf_8 + PLACED ( 9200 8160 ) N ;
    - cell15 sky130_fd_sc_hd__buf_8 + PLACED ( 13800 8160 ) N ;
    - cell16 sky130_fd_sc_hd__buf_8 + PLACED ( 0 10880 ) N ;
    - cell17 sky130_fd_sc_hd__buf_8 + PLACED ( 4600 10880 ) N ;
    - cell18 sky130_fd_sc_hd__buf_8 + PLACED ( 9200 10880 ) N ;
    - cell19 sky130_fd_sc_hd__buf_8 + PLACED ( 13800 10880 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
