# equivalence of a whole level with its RTL, across its clocks and macros

ifndef EQCHECK
include tools/flow.mk
endif

# $(call equiv_level,TOP,FOLDER,SOURCES,NETLIST,REMOVED_OUTPUTS,HELD_INPUTS,CLOCKS,MACRO_LIBS): as
# equiv_rtl, with every clock listed and the macros compared at their pins. With
# several clocks the check of pulses on clocks and resets must be off, so glitches
# and crossings are left to timing and the sign-off checks. Only exit 0 passes:
# 1 is a difference and 2 no answer.
equiv_quoted = $(subst '$(space)','$(comma)$(space)',$(foreach item,$(1),'$(item)'))

define equiv_level
	@rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) --lib $(SLOW_LIB) $(foreach lib,$(8),--lib $(lib)) \
	    $(foreach port,$(5),--remove-port $(port)) \
	    -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; exit 1; }
	cp $(4) $(2)/in/netlist.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(call equiv_quoted,$(SLOW_LIB) $(realpath $(8)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call equiv_quoted,$(7))]"; \
	   $(if $(word 2,$(7)),echo "control_rule: off";) \
	   $(if $(6),echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(addsuffix =0,$(6)))))}";) \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && /usr/bin/time -f '%e s, %M kB' -o eqcheck.time \
	    $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@tail -1 $(2)/run.log
endef
