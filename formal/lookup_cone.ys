read:
read_verilog -lib build/formal/lookup_mutants_src/sky130_sram_1kbyte_1rw1r_32x256_8.v
read_verilog -sv -lib formal/sky130_fd_sc_hd__sdlclkp_1.sv formal/sky130_fd_sc_hd__mux2_1.sv
read_slang -f build/formal/lookup_mutants_src/core.f --top calo_core --ignore-assertions
proc
flatten
opt_clean -purge

check:
# the mutants' fan-out, not followed through the macro from port 1 into port 0
select -set reach @from %co*:-sky130_sram_1kbyte_1rw1r_32x256_8
select -assert-none @reach o:* %i o:res_* %d
select -set state @reach t:$*dff* t:$*latch* t:sky130_* %u %u %i
select -set modelled c:$driver$u_ecal_lookup3.* c:$driver$u_ecal_table3.* c:$driver$u_sorter.* c:$driver$u_result_formatter.* c:u_ecal_table3.* c:u_sorter.* %u %u %u %u %u
select -assert-none @state @modelled %d
