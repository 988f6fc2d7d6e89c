# planned clk and axi_aclk trunks of the core level: each stage's cell, position (um),
# the stage or pin that feeds it, the length of the net that it drives (um), the pin
# load at its end beyond the listed stages (pF), the leaf tree levels below a branch
# end ("block" for a partition's own tree), the registers there as run 803 placed them,
# and the area whose registers the branch end takes (x1:y1:x2:y2, um) or the
# instances that it takes by name (inst:PATTERN)
stage,cell,x,y,from,wire,sink_c,levels,registers,area
clk_trunk_root,sky130_fd_sc_hd__clkbuf_16,15,1110,pin:clk,800,,,,
clk_pad_part0,sky130_fd_sc_hd__buf_1,730,1100,clk_trunk_root,10,,,,
clk_pad_part0_step,sky130_fd_sc_hd__clkdlybuf4s18_1,735,1100,clk_pad_part0,10,,,,
clk_branch_part0,sky130_fd_sc_hd__buf_12,740,1100,clk_pad_part0_step,855,0.031,block,0,
clk_pad_part1,sky130_fd_sc_hd__clkbuf_1,730,1105,clk_trunk_root,10,,,,
clk_pad_part1_step,sky130_fd_sc_hd__clkdlybuf4s25_1,735,1105,clk_pad_part1,10,,,,
clk_branch_part1,sky130_fd_sc_hd__clkbuf_16,740,1105,clk_pad_part1_step,303,0.031,block,0,
clk_pad_part2,sky130_fd_sc_hd__clkdlybuf4s25_2,730,1130,clk_trunk_root,10,,,,
clk_pad_part2_step,sky130_fd_sc_hd__clkbuf_4,735,1130,clk_pad_part2,10,,,,
clk_branch_part2,sky130_fd_sc_hd__clkbuf_16,740,1130,clk_pad_part2_step,384,0.031,block,0,
clk_pad_part3,sky130_fd_sc_hd__clkdlybuf4s18_1,730,1135,clk_trunk_root,10,,,,
clk_pad_part3_step,sky130_fd_sc_hd__clkbuf_8,735,1135,clk_pad_part3,10,,,,
clk_branch_part3,sky130_fd_sc_hd__clkbuf_16,740,1135,clk_pad_part3_step,936,0.031,block,0,
clk_trunk_hcal0,sky130_fd_sc_hd__clkbuf_16,745,1095,clk_trunk_root,510,,,,
clk_trunk_hcal0_corridor,sky130_fd_sc_hd__buf_16,1255,1100,clk_trunk_hcal0,1405,,,,
clk_branch_hcal0_port0,sky130_fd_sc_hd__buf_8,1680,100,clk_trunk_hcal0_corridor,100,0.0069,3.68,77,
clk_trunk_hcal1,sky130_fd_sc_hd__clkbuf_16,745,1140,clk_trunk_root,1020,,,,
clk_pad_hcal1_port0,sky130_fd_sc_hd__clkdlybuf4s15_1,1590,965,clk_trunk_hcal1,10,,,,
clk_branch_hcal1_port0,sky130_fd_sc_hd__clkbuf_16,1600,965,clk_pad_hcal1_port0,100,0.0069,3.50,77,
clk_trunk_east,sky130_fd_sc_hd__clkbuf_16,750,1117,clk_trunk_root,530,,,,
clk_trunk_corridor,sky130_fd_sc_hd__clkbuf_16,1240,1080,clk_trunk_east,1000,,,,
clk_branch_se_north,sky130_fd_sc_hd__buf_16,1690,590,clk_trunk_corridor,750,0.0075,3.89,369,1695:577:2380:1117.92
clk_pad_se_south,sky130_fd_sc_hd__clkbuf_8,1680,565,clk_trunk_corridor,10,,,,
clk_branch_se_south,sky130_fd_sc_hd__buf_16,1690,560,clk_pad_se_south,750,0.0075,2.82,384,1695:0:2380:577
clk_pad_corridor,sky130_fd_sc_hd__clkdlybuf4s25_1,1235,1075,clk_trunk_east,15,,,,
clk_branch_corridor,sky130_fd_sc_hd__buf_16,1240,1070,clk_pad_corridor,400,0.0075,3.06,46,1159.2:0:1695:1117.92
clk_branch_hcal0_port1,sky130_fd_sc_hd__clkbuf_4,1700,530,clk_trunk_corridor,490,0.0069,2.45,19,
clk_branch_hcal1_port1,sky130_fd_sc_hd__clkbuf_4,1690,555,clk_trunk_corridor,490,0.0069,2.44,19,
clk_trunk_strip,sky130_fd_sc_hd__clkbuf_16,400,1125,clk_trunk_root,120,,,,
clk_pad_strip,sky130_fd_sc_hd__clkdlybuf4s25_1,400,1120,clk_trunk_strip,10,,,,
clk_pad_sorter,sky130_fd_sc_hd__clkdlybuf4s18_1,400,1130,clk_trunk_strip,10,,,,
clk_pad_strip_east,sky130_fd_sc_hd__clkdlybuf4s25_2,410,1120,clk_trunk_strip,10,,,,
clk_pad_strip_east_step,sky130_fd_sc_hd__clkdlybuf4s15_1,415,1120,clk_pad_strip_east,10,,,,
clk_branch_strip_west,sky130_fd_sc_hd__buf_16,395,1112,clk_pad_strip,400,0.0075,3.56,236,0:968.7:400:1264.8
clk_branch_strip_east,sky130_fd_sc_hd__buf_12,405,1112,clk_pad_strip_east_step,400,0.0075,2.95,471,400:968.7:806.84:1264.8
clk_branch_sorter,sky130_fd_sc_hd__buf_16,410,1130,clk_pad_sorter,150,0.004,4.08,228,inst:u_sorter.u_load_gate.*
clk_pad_ecal12_port0,sky130_fd_sc_hd__clkdlybuf4s18_2,300,1120,clk_trunk_strip,20,,,,
clk_branch_ecal1_port0,sky130_fd_sc_hd__clkbuf_8,295,1112,clk_pad_ecal12_port0,400,0.0069,4.29,77,
clk_pad_ecal2_port0_step,sky130_fd_sc_hd__clkdlybuf4s18_2,310,1124,clk_pad_ecal12_port0,10,,,,
clk_branch_ecal2_port0,sky130_fd_sc_hd__buf_12,305,1128,clk_pad_ecal2_port0_step,400,0.0069,4.19,77,
clk_trunk_gap01,sky130_fd_sc_hd__clkbuf_16,720,1090,clk_trunk_root,620,,,,
clk_pad_ecal0_port1,sky130_fd_sc_hd__clkdlybuf4s18_2,700,519,clk_trunk_gap01,10,,,,
clk_pad_ecal0_port1_step,sky130_fd_sc_hd__clkdlybuf4s15_1,705,519,clk_pad_ecal0_port1,10,,,,
clk_pad_ecal1_port1,sky130_fd_sc_hd__clkdlybuf4s18_1,700,527,clk_trunk_gap01,10,,,,
clk_pad_ecal1_port1_step,sky130_fd_sc_hd__clkdlybuf4s18_1,705,527,clk_pad_ecal1_port1,10,,,,
clk_pad_band_south,sky130_fd_sc_hd__clkdlybuf4s25_2,700,515,clk_trunk_gap01,10,,,,
clk_branch_ecal0_port1,sky130_fd_sc_hd__clkbuf_16,690,515,clk_pad_ecal0_port1_step,300,0.0075,3.37,56,121.9:476.38:806.84:523.79
clk_branch_ecal1_port1,sky130_fd_sc_hd__buf_12,690,531,clk_pad_ecal1_port1_step,300,0.0075,2.52,57,121.9:523.79:806.84:571.2
clk_branch_ecal0_port0,sky130_fd_sc_hd__clkbuf_16,700,510,clk_pad_band_south,1000,0.0069,3.66,77,
clk_trunk_gap23,sky130_fd_sc_hd__clkbuf_16,720,1145,clk_trunk_root,620,,,,
clk_pad_ecal2_port1,sky130_fd_sc_hd__clkdlybuf4s50_1,700,1705,clk_trunk_gap23,10,,,,
clk_pad_ecal2_port1_step,sky130_fd_sc_hd__clkbuf_2,705,1705,clk_pad_ecal2_port1,10,,,,
clk_pad_ecal3_port1,sky130_fd_sc_hd__clkbuf_1,700,1713,clk_trunk_gap23,10,,,,
clk_pad_ecal3_port1_step,sky130_fd_sc_hd__clkdlybuf4s18_1,705,1713,clk_pad_ecal3_port1,10,,,,
clk_branch_ecal2_port1,sky130_fd_sc_hd__clkbuf_16,690,1701,clk_pad_ecal2_port1_step,300,0.0075,2.36,50,121.9:1662.3:806.84:1709.71
clk_branch_ecal3_port1,sky130_fd_sc_hd__clkbuf_16,690,1717,clk_pad_ecal3_port1_step,300,0.0075,2.93,31,121.9:1709.71:806.84:1757.12
clk_branch_ecal3_port0,sky130_fd_sc_hd__buf_16,700,1720,clk_trunk_gap23,1000,0.0069,6.19,77,
axi_trunk_root,sky130_fd_sc_hd__clkbuf_16,15,1120,pin:axi_aclk,60,,,,
axi_pad,sky130_fd_sc_hd__clkdlybuf4s50_1,50,1150,axi_trunk_root,10,,,,
axi_pad2,sky130_fd_sc_hd__clkdlybuf4s50_2,50,1160,axi_pad,40,,,,
axi_branch,sky130_fd_sc_hd__buf_12,60,1190,axi_pad2,100,0.0075,2.74,94,
