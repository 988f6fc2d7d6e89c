# proof that the two surviving mutants of table 3's lookup change no result port

LOOKUP_MUTANTS_DIR := build/formal/lookup_mutants_src
LOOKUP_CORE_RTL := $(wildcard rtl/lib/*.sv rtl/ecal_part/*.sv rtl/calo_core/*.sv)
LOOKUP_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# where the mutants act: the select of table 3's port 1 and the load of its lookup register
LOOKUP_CONE_FROM ?= w:u_ecal_lookup3.lookup_select_n w:u_ecal_table3.lookup_taken w:u_ecal_table3.macro_dout1

.PHONY: proof-lookup-mutants lookup-mutants-cone

# The proof models only the core level's part that the mutants reach. This
# fails when anything outside that part, or a port other than the results,
# lies in their fan-out on the RTL. Port 1 of the macro is not followed into
# port 0, because a read leaves the contents alone.
lookup-mutants-cone:
	mkdir -p $(LOOKUP_MUTANTS_DIR)
	echo $(LOOKUP_CORE_RTL) > $(LOOKUP_MUTANTS_DIR)/core.f
	cp $(LOOKUP_SRAM_MODEL) $(LOOKUP_MUTANTS_DIR)/
	yosys -q -p 'script formal/lookup_cone.ys read:check; $(foreach name,$(LOOKUP_CONE_FROM),select -assert-count 1 $(name);) select -set from $(LOOKUP_CONE_FROM); script formal/lookup_cone.ys check:'

# each mutant is made from the RTL as the sign-off command draws it, and the
# grep stops the run when the line has moved
$(LOOKUP_MUTANTS_DIR)/ecal_lookup_mutant.sv: rtl/calo_core/ecal_lookup.sv
	mkdir -p $(dir $@)
	sed -e 's/^module ecal_lookup (/module ecal_lookup_mutant (/' \
	    -e "s/lookup_select_n <= ~lookup_run;/lookup_select_n <= 1'b0;/" $< > $@.tmp
	grep -q "^module ecal_lookup_mutant (" $@.tmp
	grep -q "lookup_select_n <= 1'b0;" $@.tmp
	mv $@.tmp $@

$(LOOKUP_MUTANTS_DIR)/sram_table_mutant.sv: rtl/lib/sram_table.sv
	mkdir -p $(dir $@)
	sed -e 's/^module sram_table #(/module sram_table_mutant #(/' \
	    -e "s/lookup_taken <= ~lookup_select_n;/lookup_taken <= ~1'b0;/" $< > $@.tmp
	grep -q "^module sram_table_mutant #(" $@.tmp
	grep -q "lookup_taken <= ~1'b0;" $@.tmp
	mv $@.tmp $@

# select and taken must prove, free_first must end with a counterexample
proof-lookup-mutants: lookup-mutants-cone $(LOOKUP_MUTANTS_DIR)/ecal_lookup_mutant.sv $(LOOKUP_MUTANTS_DIR)/sram_table_mutant.sv
	cd formal && sby -f -j 3 --prefix $(CURDIR)/build/formal/lookup_mutants \
	    lookup_mutants.sby select taken free_first
