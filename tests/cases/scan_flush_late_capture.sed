# bad input of the scan flush: the leaf buffer that clocks u_ecal_table1.select_n on
# chain 3 of the core level is 2 ns late, so the flop fails hold and takes its
# neighbour's new bit
/(INSTANCE clkbuf_leaf_145_clk)/,/IOPATH/s/(IOPATH A X .*/(IOPATH A X (2.0000::2.0000) (2.0000::2.0000))/
