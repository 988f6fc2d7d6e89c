# synthesis, place and route, equivalence: the only place that names the tools

THREADS ?= 4
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
EQCHECK := eqcheck

# what the tools print for a constraint that matches nothing or fails
PNR_UNMATCHED := \[WARNING STA-0(349|351|353|361|363|366|471)\]
SYNTH_UNMATCHED := \[SDC-002\]

SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# the tree builder's own bound on skew; without it the builder spends skew on timing
export CTS_ARGS = $(if $(CTS_MAX_SKEW),-max_skew $(CTS_MAX_SKEW))

# setup repair ahead of detailed routing changes only the cells of failing paths;
# without this the layout tool sizes every cell and rebuilds logic cones on paths
# that met, 2,380 cells and 579 cones in the partition of run 701
export SETUP_REPAIR_ARGS = -few_cells

# $(call synthesize,TOP,SDC,FOLDER,SOURCES,OPTIONS)
define synthesize
	@mkdir -p $(3)
	/usr/bin/time -f '%e s, %M kB' -o $(3)/synth.time \
	$(SYNTH) tools/synth.tcl -top $(1) -sdc $(2) -out $(3) -threads $(THREADS) $(5) $(4) \
	    > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_UNMATCHED)' $(3)/synth.log; then echo "$(3)/synth.log: constraints not applied"; exit 1; fi
	@grep -E 'FLOW-040|PROOF-001' $(3)/synth.log
endef

# $(call pnr_stage,SCRIPT,LOG): a stage fails on an error and on any constraint that matches nothing
define pnr_stage
	@mkdir -p $(dir $(2))
	/usr/bin/time -f '%e s, %M kB' -o $(basename $(2)).time \
	$(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(2); then echo "$(2): constraints that match nothing"; exit 1; fi
endef

# $(call equiv_rtl,TOP,FOLDER,SOURCES,NETLIST,HINTS,REMOVED_OUTPUTS,HELD_INPUTS): a netlist
# against the RTL, with outputs that the netlist lacks taken off the reference and
# inputs held at 0. The checker refuses links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
define equiv_rtl
	@rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) --lib $(SLOW_LIB) $(foreach port,$(6),--remove-port $(port)) \
	    -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; exit 1; }
	cp $(4) $(2)/in/netlist.v
	$(if $(5),cp -r $(5) $(2)/in/hints)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: ['$(SLOW_LIB)']"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   $(if $(7),echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(addsuffix =0,$(7)))))}";) \
	   $(if $(5),echo "hints: ['in/hints']";) \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && /usr/bin/time -f '%e s, %M kB' -o eqcheck.time \
	    $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@tail -1 $(2)/run.log
endef
comma := ,
empty :=
space := $(empty) $(empty)
