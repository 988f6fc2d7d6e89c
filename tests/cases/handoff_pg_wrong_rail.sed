# bad input of the supply-pin proof: the first power pin of the netlist with
# supply pins moved to ground
0,/\.VPWR(VDD)/s//.VPWR(VSS)/
