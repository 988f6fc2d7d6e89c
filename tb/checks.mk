# the project's own checks of function: scan flush of the stitched netlists, and the
# workload's throughput and latency against the specification's goals

PYTHON ?= python3
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# scan flush of each level's stitched netlist, the placed one until the routed one exists;
# SCAN_SED edits a copy of the netlist for a trial by hand
SCAN_STAGE ?= 2_place
SCAN_DIR ?= build/scan_flush
SCAN_SED ?=
scan_models := --model $(KIT_CELLS)/primitives.v --model $(KIT_CELLS)/sky130_fd_sc_hd.v

.PHONY: scan-flush scan-flush-ecal_part scan-flush-calo_core bench-figures

scan-flush-ecal_part: build/ecal_part/$(SCAN_STAGE).v tb/scan_flush_tb.sv signoff/checks/scan_flush.py
	$(PYTHON) signoff/checks/scan_flush.py --level ecal_part --netlist $< --out $(SCAN_DIR)/ecal_part_$(SCAN_STAGE) \
	    $(scan_models) $(if $(SCAN_SED),--sed $(SCAN_SED))

scan-flush-calo_core: build/calo_core/$(SCAN_STAGE).v tb/scan_flush_tb.sv tb/ecal_part_scan_stub.sv tb/sram_scan_stub.sv \
    signoff/checks/scan_flush.py
	$(PYTHON) signoff/checks/scan_flush.py --level calo_core --netlist $< --out $(SCAN_DIR)/calo_core_$(SCAN_STAGE) \
	    $(scan_models) --stub tb/ecal_part_scan_stub.sv --stub tb/sram_scan_stub.sv $(if $(SCAN_SED),--sed $(SCAN_SED))

scan-flush: scan-flush-ecal_part scan-flush-calo_core

# throughput and latency from the workload run; BENCH_FIGURES_LOG names another log
BENCH_FIGURES_LOG ?=
bench-figures: $(if $(BENCH_FIGURES_LOG),,bench-workload)
	$(PYTHON) signoff/checks/bench_figures.py --log $(or $(BENCH_FIGURES_LOG),$(BENCH_DIR)/workload.log) \
	    --limits signoff/calo_core.limits.toml

# every register that a reset clears takes it synchronously, so no netlist holds a kit
# flop or latch with an asynchronous set or reset pin; RESET_NETLISTS names others
RESET_NETLISTS ?= build/ecal_part/synth.v build/calo_core/synth.v build/ecal_part/$(SCAN_STAGE).v \
    build/calo_core/$(SCAN_STAGE).v
async_cells := sky130_fd_sc_hd__s?(df|dl|ed)[a-z]*(r|s|bb)[a-z]*_[0-9]+

.PHONY: netlist-resets
netlist-resets: $(RESET_NETLISTS)
	@status=0; for netlist in $^; do \
	  found=$$(grep -oE '$(async_cells)' $$netlist | sort | uniq -c | tr -s ' \n' ' '); \
	  if [ -n "$$found" ]; then echo "$$netlist: asynchronous set or reset in$$found"; status=1; \
	  else echo "$$netlist: no asynchronous set or reset"; fi; \
	done; exit $$status
