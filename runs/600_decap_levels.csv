# need of run 600 (sign-off runs of commit dc7b164, a layout without decap), written by flow/decap/need.py of commit abd1e47; a record only, read by no make target
level,item,value,unit
both,period,12.475,ns
both,supply of the power figures,1.8,V
both,slow corner supply,1.6,V
both,margin to the slow corner,200,mV
both,tolerance at the chip's pins,90,mV
calo_core,static drop VDD,4.97,mV
calo_core,static drop VSS,4.84,mV
ecal_part,static drop VDD,0.154,mV
ecal_part,static drop VSS,0.113,mV
both,droop allowed within an edge,99.923,mV
both,corner of the decoupling cells,ss,
both,share of a still net's capacitance across the rails,0.5,
ecal_part,power,13.7803,mW
ecal_part,clock tree power,2.62994,mW
ecal_part,charge per cycle,95.5053,pC
ecal_part,clock tree charge per cycle,18.2269,pC
ecal_part,power without a switching window,-4.69689e-09,mW
ecal_part,grid resistance of both rails from the static drop,0.0348758,ohm
ecal_part,net capacitance of wire and pins,185.266,pF
ecal_part,net capacitance weighted by the chance of holding still,151.521,pF
ecal_part,nets across the rails,75.7603,pF
ecal_part,n-well area,91841.5,um2
ecal_part,n-well edge,65205.9,um
ecal_part,n-well junction,30.7628,pF
ecal_part,intrinsic share,106.523,pF
ecal_part,fill sites,42710,sites
ecal_part,fill area,53438.8,um2
ecal_part,fill sites in runs of 3 or more,40195,sites
ecal_part,decoupling the fill could hold,145.038,pF
calo_core,power,130.224,mW
calo_core,clock tree power,5.30699,mW
calo_core,charge per cycle,902.524,pC
calo_core,clock tree charge per cycle,36.7804,pC
calo_core,power without a switching window,1.43855e-06,mW
calo_core,grid resistance of both rails from the static drop,0.135597,ohm
calo_core,net capacitance of wire and pins,515.412,pF
calo_core,net capacitance weighted by the chance of holding still,446.255,pF
calo_core,nets across the rails,223.128,pF
calo_core,n-well area,1.03065e+06,um2
calo_core,n-well edge,733202,um
calo_core,n-well junction,345.814,pF
calo_core,intrinsic share,568.942,pF
calo_core,fill sites,1.40506e+06,sites
calo_core,fill area,1.75801e+06,um2
calo_core,fill sites in runs of 3 or more,1.39976e+06,sites
calo_core,decoupling the fill could hold,5662.83,pF
calo_core,power of u_ecal_table0.u_macro,9.08844,mW
calo_core,power of u_ecal_table1.u_macro,9.08862,mW
calo_core,power of u_ecal_table2.u_macro,9.08867,mW
calo_core,power of u_ecal_table3.u_macro,9.08913,mW
calo_core,power of u_hcal_table0.u_macro,9.0856,mW
calo_core,power of u_hcal_table1.u_macro,9.08572,mW
calo_core,core rows within 50 um of u_part0 could hold,201.898,pF
calo_core,core rows within 50 um of u_part1 could hold,178.778,pF
calo_core,core rows within 50 um of u_part2 could hold,132.724,pF
calo_core,core rows within 50 um of u_part3 could hold,143.616,pF
calo_core,core rows within 100 um of u_part0 could hold,326.655,pF
calo_core,core rows within 100 um of u_part1 could hold,293.604,pF
calo_core,core rows within 100 um of u_part2 could hold,172.347,pF
calo_core,core rows within 100 um of u_part3 could hold,194.612,pF
calo_core,core rows within 150 um of u_part0 could hold,443.224,pF
calo_core,core rows within 150 um of u_part1 could hold,396.153,pF
calo_core,core rows within 150 um of u_part2 could hold,187.338,pF
calo_core,core rows within 150 um of u_part3 could hold,213.355,pF
