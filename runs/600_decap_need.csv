# need of run 600 (sign-off runs of commit dc7b164, a layout without decap), written by flow/decap/need.py of commit abd1e47; a record only, read by no make target
level,group,instances,q_cycle_pc,q_edge_pc,burst_from_ns,burst_to_ns,average_ma,peak_ma,c_required_pf,intrinsic_pf,need_pf,own_rows_pf,rows_within_reach_pf
ecal_part,whole partition,12810,95.505,59.836,0.848,2.894,7.656,143.679,598.8,106.5,492.3,145.0,
ecal_part,clock tree,109,18.227,8.284,0.649,7.136,1.461,114.594,82.9,0.0,82.9,,
calo_core,clock tree,396,36.780,14.607,0.898,8.184,2.948,96.575,146.2,2.0,144.2,,2198.3
calo_core,read registers,570,1.069,0.605,1.846,2.395,0.086,3.062,6.1,4.9,1.1,,796.0
calo_core,neighbor,426,0.532,0.372,3.293,3.842,0.043,1.517,3.7,1.2,2.5,,150.4
calo_core,card corridor,2140,11.613,6.636,0.299,5.439,0.931,2.305,66.4,48.0,18.5,,1564.4
calo_core,other logic,16807,92.612,70.761,1.896,3.792,7.424,124.913,708.2,153.9,554.3,,4991.5
calo_core,u_ecal_table0.u_macro,1,62.988,29.269,1.896,8.533,5.049,9.459,292.9,0.0,292.9,,300.4
calo_core,u_ecal_table1.u_macro,1,62.989,29.243,1.896,8.533,5.049,9.476,292.7,0.0,292.7,,265.7
calo_core,u_ecal_table2.u_macro,1,62.990,29.479,1.946,8.583,5.049,9.540,295.0,0.0,295.0,,278.5
calo_core,u_ecal_table3.u_macro,1,62.993,29.718,1.946,8.533,5.050,9.578,297.4,0.0,297.4,,302.5
calo_core,u_hcal_table0.u_macro,1,62.968,29.721,1.846,8.433,5.048,9.569,297.4,0.0,297.4,,287.4
calo_core,u_hcal_table1.u_macro,1,62.969,30.003,1.996,8.483,5.048,9.673,300.3,0.0,300.3,,253.8
calo_core,u_part0,12810,95.505,59.817,1.946,3.992,7.656,143.585,598.6,106.5,492.1,145.0,201.9
calo_core,u_part1,12810,95.505,59.557,1.946,4.042,7.656,136.192,596.0,106.5,489.5,145.0,178.8
calo_core,u_part2,12810,95.505,59.583,1.946,4.042,7.656,135.597,596.3,106.5,489.8,145.0,132.7
calo_core,u_part3,12810,95.505,59.585,1.796,4.042,7.656,140.967,596.3,106.5,489.8,145.0,143.6
calo_core,core cells and tables,20345,520.503,228.521,1.846,8.483,41.724,226.073,2287.0,568.9,1718.0,5662.8,
calo_core,whole core level,71585,902.524,402.839,1.796,8.283,72.347,772.795,4031.5,995.0,3036.5,6243.0,
