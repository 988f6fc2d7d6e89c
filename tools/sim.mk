# Testbench runs in Poppy, from the project's root: make -f tools/sim.mk sim

SIM_DIR ?= build/bench/poppy
SIM_SEED ?= 1
SIM_START_SEEDS ?= 1 2 3
PERIOD_NS ?= 12.475

SIM_RTL := $(wildcard rtl/lib/*.sv) $(wildcard rtl/ecal_part/*.sv) $(wildcard rtl/calo_core/*.sv)
SIM_TB := tb/calo_tb.sv tb/calo_tb_axi.svh tb/calo_tb_tests.svh
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_SRAM := $(SIM_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_FILES := $(SIM_DIR)/files.f

SIM_RUNS := directed highest random.1 random.2 pages axi resets workload

sim_args = +test=$(firstword $(subst ., ,$(1))) $(if $(word 2,$(subst ., ,$(1))),+seed=$(word 2,$(subst ., ,$(1)))) +period_ns=$(PERIOD_NS)

# a run passes on BENCH PASS with no BENCH FAIL, since the bench reports its own errors
sim_verdict = grep -h '^\(ERROR\|CHECK\|FIGURE\|SUMMARY\|BENCH\)' $(1) | head -60 | sed "s/^/$(2): /"; \
  grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: sim sim-random-start $(addprefix sim-,$(SIM_RUNS))

# the macro's model prints every access; a quiet copy stays in the build folder
$(SIM_SRAM): $(SIM_SRAM_SOURCE)
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(SIM_FILES): $(SIM_SRAM) tools/sim.mk
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= +incdir+tb \
	  $(addprefix -v ,$(SIM_CELLS) $(SIM_SRAM)) $(SIM_RTL) tb/calo_tb.sv > $@

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_FILES) $(SIM_RTL) $(SIM_TB)
	poppy sim -f $(SIM_FILES) --top calo_tb --seed $(SIM_SEED) --threads 1 $(call sim_args,$*) > $(SIM_DIR)/$*.log 2>&1; \
	  $(call sim_verdict,$(SIM_DIR)/$*.log,$*)

# the resets run from a random state of every register of the core
sim-random-start: $(SIM_FILES) $(SIM_RTL) $(SIM_TB)
	status=0; for seed in $(SIM_START_SEEDS); do \
	  poppy sim -f $(SIM_FILES) --top calo_tb --seed $$seed --threads 1 --two-state=random:$$seed --two-state-module calo_core \
	    $(call sim_args,resets) > $(SIM_DIR)/random_start.$$seed.log 2>&1; \
	  { $(call sim_verdict,$(SIM_DIR)/random_start.$$seed.log,random start $$seed); } || status=1; \
	done; exit $$status

sim: $(addprefix sim-,$(SIM_RUNS)) sim-random-start

# four states from X: after reset no control output of the core level is unknown, on the
# RTL and on the synthesized netlist with the partitions as RTL. FOUR_STATE_SED edits a
# copy of the RTL for a trial by hand.
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_NETLIST ?= build/calo_core/synth.v
FOUR_STATE_SED ?=
FOUR_STATE_RTL := $(if $(FOUR_STATE_SED),$(addprefix $(FOUR_STATE_DIR)/edited/,$(SIM_RTL)),$(SIM_RTL))

four_state_verdict = grep -h '^\(FOUR-STATE\|ERROR\|Error\|error\)' $(1) | head -20 | sed "s/^/$(2): /"; \
  test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(1)

.PHONY: four-state four-state-rtl four-state-netlist

$(FOUR_STATE_DIR)/edited/%.sv: %.sv $(FOUR_STATE_SED)
	mkdir -p $(dir $@)
	sed -f $(FOUR_STATE_SED) $< > $@

four-state-rtl: $(SIM_SRAM) $(FOUR_STATE_RTL) tb/reset_x_tb.sv
	mkdir -p $(FOUR_STATE_DIR)
	poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(SIM_CELLS) $(SIM_SRAM)) \
	  $(FOUR_STATE_RTL) tb/reset_x_tb.sv --top reset_x_tb --seed 1 --threads 1 > $(FOUR_STATE_DIR)/rtl.log 2>&1; status=$$?; \
	  $(call four_state_verdict,$(FOUR_STATE_DIR)/rtl.log,four-state rtl)

four-state-netlist: $(SIM_SRAM) $(FOUR_STATE_NETLIST) tb/reset_x_tb.sv
	mkdir -p $(FOUR_STATE_DIR)
	poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(addprefix -v ,$(SIM_CELLS) $(SIM_SRAM)) \
	  $(FOUR_STATE_NETLIST) $(wildcard rtl/ecal_part/*.sv) tb/reset_x_tb.sv --top reset_x_tb --seed 1 --threads 1 \
	  > $(FOUR_STATE_DIR)/netlist.log 2>&1; status=$$?; \
	  $(call four_state_verdict,$(FOUR_STATE_DIR)/netlist.log,four-state netlist)

four-state: four-state-rtl four-state-netlist

# scan flush: the check adds the netlist, the bench, the stand-ins and the cycle count.
# $(call scan_flush_simulator,LEVEL,SDF) runs the kit's timing models with the SDF file
# annotated on the netlist, or its zero-delay models where no SDF file is given.
scan_flush_simulator = poppy sim --timescale 1ns/1ps --top scan_flush_tb --seed 1 --threads 4 \
  $(if $(filter calo_core,$(1)),-DCORE_LEVEL) $(addprefix -v ,$(SIM_CELLS)) \
  $(if $(2),-sdf max:scan_flush_tb.dut=$(2) -sdf_port_wires,-DFUNCTIONAL -DUNIT_DELAY=)

# the simulator's summary of an annotated SDF file, which every flush must print
SCAN_SDF_SUMMARY := ^\[sdf\] .*: cells [0-9]+/[0-9]+ matched

# what the simulator prints when part of an SDF file found nothing to annotate
SCAN_SDF_FAULTS := [1-9][0-9]* not found|[1-9][0-9]* CELLTYPE mismatch|[1-9][0-9]* unresolved|parse errors [1-9]|, [1-9][0-9]* not,
