# bad input of the hand-off cell count: a placed cell that no LEF describes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecal_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4600 2720 ) ;
COMPONENTS 2 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
    - spare_0 sky130_fd_sc_hd__spare_4 + PLACED ( 460 0 ) N ;
END COMPONENTS
END DESIGN
