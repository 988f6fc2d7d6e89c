# bad input of the cell count: a component without its cell
# says: unparsed component
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_kinds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9200 2720 ) ;
COMPONENTS 3 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
    - _1_ sky130_fd_sc_hd__nand2_1 + PLACED ( 460 0 ) N ;
    - _2_ + PLACED ( 1380 0 ) N ;
END COMPONENTS
END DESIGN
