# Testbench in Verilator, run from the project's root: make -f tb/bench.mk bench

BENCH_DIR ?= build/bench/verilator
BENCH_JOBS ?= 4

RTL_FILES := $(wildcard rtl/lib/*.sv) $(wildcard rtl/ecal_part/*.sv) $(wildcard rtl/calo_core/*.sv)
TB_FILES := tb/calo_tb.sv
TB_INCLUDES := tb/calo_tb_axi.svh tb/calo_tb_tests.svh
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SRAM_MODEL := $(BENCH_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v

BENCH_RUNS := directed highest random.1 random.2 pages axi resets workload
PERIOD_NS := 12.475

run_args = +test=$(firstword $(subst ., ,$(1))) $(if $(word 2,$(subst ., ,$(1))),+seed=$(word 2,$(subst ., ,$(1)))) +period_ns=$(PERIOD_NS)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_DIR)/obj/Vcalo_tb

# the macro's model prints every access; a quiet copy stays in the build folder
$(SRAM_MODEL): $(SRAM_SOURCE)
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(BENCH_DIR)/obj/Vcalo_tb: $(RTL_FILES) $(TB_FILES) $(TB_INCLUDES) $(SRAM_MODEL) tb/bench.mk
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Itb --top-module calo_tb --x-initial unique --x-assign unique \
	  --Mdir $(BENCH_DIR)/obj -j $(BENCH_JOBS) -o Vcalo_tb \
	  $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) $(TB_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/obj/Vcalo_tb
	$(BENCH_DIR)/obj/Vcalo_tb $(call run_args,$*) > $(BENCH_DIR)/$*.log 2>&1; status=$$?; \
	  grep -h '^\(ERROR\|CHECK\|FIGURE\|SUMMARY\|BENCH\|- Verilator: cpu\)' $(BENCH_DIR)/$*.log | head -60 | sed 's/^/$*: /'; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BENCH_DIR)/$*.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log

bench: $(addprefix bench-,$(BENCH_RUNS))

include tb/checks.mk
