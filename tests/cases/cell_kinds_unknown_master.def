# bad input of the cell count: a netlist cell and a setup repair buffer on cells of no kind
# says: cannot classify 2 instances
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_kinds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9200 2720 ) ;
COMPONENTS 5 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
    - _1_ sky130_fd_sc_hd__nand2_1 + PLACED ( 460 0 ) N ;
    - _2_ sky130_fd_sc_hd__probe_p_8 + PLACED ( 1380 0 ) N ;
    - rebuffer1 sky130_fd_sc_hd__lpflow_isobufsrc_1 + PLACED ( 4140 0 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 5980 0 ) N ;
END COMPONENTS
END DESIGN
