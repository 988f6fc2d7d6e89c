# bad input of the supply-pin proof: the two data inputs of the first mux2_1
# swapped, which changes its function
/sky130_fd_sc_hd__mux2_1 /{
:statement
/;/!{N;b statement}
s/\.A0(/.SWAPPED(/
s/\.A1(/.A0(/
s/\.SWAPPED(/.A1(/
:rest
n
b rest
}
