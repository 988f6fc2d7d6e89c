# the project's own checks of function: scan flush of the stitched netlists, and the
# workload's throughput and latency against the specification's goals

PYTHON ?= python3

ifndef SIM_CELLS
include tools/sim.mk
endif
ifndef OWN_TIMER
include tools/checks.mk
endif

# Scan flush of each level's routed netlist from its last whole sign-off run, at ss
# and ff, with the delays that the timer writes from the run's extracted parasitics.
# A zero-delay run of the routed netlist can let a flop take its neighbour's new bit
# where their clock branches differ in depth, so the routed netlists always run with
# delays. SCAN_SED edits a copy of the netlist, and SCAN_SDF_SED the delays, for a
# trial by hand.
SCAN_DIR ?= build/scan_flush
SCAN_SED ?=
SCAN_SDF_SED ?=
SCAN_PART_RUN ?= build/signoff/ecal_part
SCAN_CORE_RUN ?= build/signoff/calo_core
SCAN_PART_VIEWS ?= build/ecal_part/views
scan_runs := ecal_part-ss ecal_part-ff calo_core-ss calo_core-ff
scan_run_ecal_part = $(SCAN_PART_RUN)
scan_run_calo_core = $(SCAN_CORE_RUN)
scan_corner_ss := ss_100C_1v60
scan_corner_ff := ff_n40C_1v95
scan_sram_lib := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
scan_macro_libs_ecal_part :=
scan_macro_libs_calo_core = $(scan_sram_lib) $(SCAN_PART_VIEWS)/ecal_part_$(1).lib
scan_stubs_ecal_part :=
scan_stubs_calo_core := --stub tb/ecal_part_scan_stub.sv --stub tb/sram_scan_stub.sv
scan_options = $(scan_stubs_$(1)) $(if $(SCAN_SED),--sed $(SCAN_SED))

.PHONY: scan-flush $(addprefix scan-flush-,$(scan_runs)) scan-flush-placed

# every run goes ahead, and the target fails at the end if any run failed
scan-flush:
	@status=0; for run in $(scan_runs); do $(MAKE) --no-print-directory scan-flush-$$run || status=1; done; exit $$status

# one run: $* is LEVEL-CORNER
scan_level = $(word 1,$(subst -, ,$*))
scan_corner = $(word 2,$(subst -, ,$*))
scan_out = $(SCAN_DIR)/$(scan_level)_$(scan_corner)
scan_netlist = $(scan_run_$(scan_level))/layout/final.v
scan_spef = $(scan_run_$(scan_level))/parasitics/$(scan_corner_$(scan_corner)).spef
scan_macro_libs = $(call scan_macro_libs_$(scan_level),$(scan_corner))

$(addprefix scan-flush-,$(scan_runs)): scan-flush-%: tb/scan_flush_tb.sv signoff/checks/scan_flush.py signoff/checks/scan_sdf.tcl
	@for file in $(scan_netlist) $(scan_spef) $(scan_macro_libs); do \
	    test -s $$file || { echo "scan flush: missing input $$file"; exit 1; }; done
	@rm -rf $(scan_out) && mkdir -p $(scan_out)
	CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(scan_corner_$(scan_corner)).lib \
	    MACRO_LIBS="$(scan_macro_libs)" NETLIST=$(scan_netlist) LEVEL=$(scan_level) SPEF=$(scan_spef) \
	    SDC=constraints/$(scan_level).shift.sdc SDF=$(scan_out)/delays.sdf \
	    $(OWN_TIMER) signoff/checks/scan_sdf.tcl > $(scan_out)/sdf.log 2>&1 || { tail -20 $(scan_out)/sdf.log; exit 1; }
	@if grep -E '$(OWN_TIMER_FAULTS)' $(scan_out)/sdf.log; then \
	    echo "$(scan_out)/sdf.log: constraints or parasitics that match nothing"; exit 1; fi
	$(if $(SCAN_SDF_SED),sed -i -f $(SCAN_SDF_SED) $(scan_out)/delays.sdf)
	$(PYTHON) signoff/checks/scan_flush.py --level $(scan_level) --netlist $(scan_netlist) --out $(scan_out) \
	    --simulator "$(call scan_flush_simulator,$(scan_level),$(scan_out)/delays.sdf)" $(call scan_options,$(scan_level))
	@if grep -E '$(SCAN_SDF_FAULTS)' $(scan_out)/flush.log; then \
	    echo "$(scan_out)/flush.log: delays that found nothing to annotate"; exit 1; fi
	@grep -q -E '$(SCAN_SDF_SUMMARY)' $(scan_out)/flush.log || { \
	    echo "$(scan_out)/flush.log: no annotation summary of the delay file, so its use is unknown"; exit 1; }

# zero-delay flush of a stage before the clock tree, such as the placed netlist
SCAN_STAGE ?= 2_place
scan-flush-placed: build/ecal_part/$(SCAN_STAGE).v build/calo_core/$(SCAN_STAGE).v tb/scan_flush_tb.sv signoff/checks/scan_flush.py
	$(foreach level,ecal_part calo_core,$(PYTHON) signoff/checks/scan_flush.py --level $(level) \
	    --netlist build/$(level)/$(SCAN_STAGE).v --out $(SCAN_DIR)/$(level)_$(SCAN_STAGE) \
	    --simulator "$(call scan_flush_simulator,$(level))" $(call scan_options,$(level)) &&) true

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
