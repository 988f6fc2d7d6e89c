# own checks across the hierarchy: flat timing of both levels, the partition's port
# budgets in each placement, clock latency and skew across the levels, and the
# partition outline and channel targets

ifndef OWN_TIMER
include tools/checks.mk
endif

PYTHON ?= python3

# Flat timing reads the last whole sign-off run of each level (signoff), or, while
# that run is missing, a flow stage of the level (2_place, 3_cts and so on) with wire
# estimates. OWN_PART_SOURCES and OWN_CORE_SOURCES set one level apart. Clocks are
# ideal where either level is from before the clock tree stage.
OWN_SOURCES ?= signoff
OWN_PART_SOURCES ?= $(OWN_SOURCES)
OWN_CORE_SOURCES ?= $(OWN_SOURCES)
OWN_OUT ?= build/own_checks
OWN_CORE_SDC ?= constraints/calo_core.MODE.sdc
OWN_BUDGET_SDC ?= constraints/ecal_part.MODE.sdc
# Every port keeps this much of each budget, the margin that the plan's partition
# lead windows are drawn for.
OWN_BUDGET_MARGIN ?= 0.10

# The registers at the two ends of a path across a partition's edge may differ in
# clock arrival by at most 0.25 ns, the skew that the partition leads and the
# aims of the capturing branches are planned for. The setup uncertainty of
# 0.375 ns would still pass a layout that has missed that plan.
OWN_SKEW_LIMIT ?= 0.25

# The partition outline holds synthesis and taps at the specification's 52%, within
# half a point, about one row of the outline (0.53% of its core). Channels between
# partitions are at most 40 um by the specification.
OWN_UTILIZATION ?= 52
OWN_UTILIZATION_TOLERANCE ?= 0.5
OWN_MAX_CHANNEL ?= 40
OWN_PARTITION_DEF ?= build/ecal_part/2_place.def
OWN_CORE_DEF ?= build/calo_core/2_place.def

own_flat := $(OWN_OUT)/flat
own_sessions := func_ss func_ff shift_ss shift_ff
own_kit := $(PDK_ROOT)/sky130A/libs.ref
own_corner_ss := ss_100C_1v60
own_corner_ff := ff_n40C_1v95
own_sram := sky130_sram_1kbyte_1rw1r_32x256_8
own_sram_lib := $(own_kit)/sky130_sram_macros/lib/$(own_sram)_TT_1p8V_25C.lib
own_platform := $(FLOW_HOME)/platforms/sky130hd

# sources of each level: $(call own_netlist,LEVEL), $(call own_spef,LEVEL,CORNER)
own_source_ecal_part := $(OWN_PART_SOURCES)
own_source_calo_core := $(OWN_CORE_SOURCES)
# sign-off runs read; the ECO pass reads ecal_part_eco and calo_core_eco
OWN_PART_RUN ?= ecal_part
OWN_CORE_RUN ?= calo_core
own_run_ecal_part := $(OWN_PART_RUN)
own_run_calo_core := $(OWN_CORE_RUN)
own_stages := build/own_checks/stages
own_whole = $(filter signoff,$(own_source_$(1)))
own_netlist = $(if $(own_whole),build/signoff/$(own_run_$(1))/layout/final.v,$(own_stages)/$(own_source_$(1))/$(1).v)
own_spef = $(if $(own_whole),build/signoff/$(own_run_$(1))/parasitics/$(own_corner_$(2)).spef,$(own_stages)/$(own_source_$(1))/$(1).spef)
own_described = $(if $(own_whole),last whole sign-off run with extracted parasitics,stage $(own_source_$(1)) with wire \
    estimates from the placement for both corners (not sign-off))
own_propagated := $(if $(filter 1_floorplan 2_place,$(OWN_PART_SOURCES) $(OWN_CORE_SOURCES)),0,1)
own_inputs := $(sort $(foreach level,ecal_part calo_core,$(call own_netlist,$(level)) \
    $(call own_spef,$(level),ss) $(call own_spef,$(level),ff)))
own_stage_inputs := $(filter $(own_stages)/%.v,$(own_inputs))

.PHONY: own-checks own-flat-timing own-budgets own-clock-skew own-floorplan own-loads own-checks-cases own-force \
    own-clock-slew own-clock-slew-eco own-clock-slew-cases
own-force:

# a stage's netlist and wire estimates, in a folder named by the stage
$(own_stages)/%/ecal_part.v: own_macro_lefs :=
$(own_stages)/%/calo_core.v: own_macro_lefs := build/calo_core/views/$(own_sram).lef build/ecal_part/views/ecal_part.lef
$(own_stages)/%.v: own-force
	@for file in build/$(@F:.v=)/$(*D).def $(own_macro_lefs); do \
	    test -s $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@echo "wire estimates: build/$(@F:.v=)/$(*D).def"
	@TECH_LEF=$(own_platform)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(own_platform)/lef/sky130_fd_sc_hd_merged.lef \
	    MACRO_LEFS="$(own_macro_lefs)" CELL_LIB=$(own_kit)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(own_corner_ss).lib \
	    PLATFORM_DIR=$(own_platform) PLACED_DEF=build/$(@F:.v=)/$(*D).def SOURCE_SPEF=$(@:.v=.spef) SOURCE_NETLIST=$@ \
	    $(OWN_TIMER) signoff/checks/placed_sources.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

$(own_stages)/%.spef: $(own_stages)/%.v ;

# flat timing, one session a mode and corner: $(call own_flat_session,FOLDER,SDC,MODE,CORNER)
define own_flat_session
	@echo "flat timing: $(3) at $(4)"
	@FLAT_OUT=$(1)/$(3)_$(4) CELL_LIB=$(own_kit)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(own_corner_$(4)).lib \
	    SRAM_LIB=$(own_sram_lib) CORE_NETLIST=$(call own_netlist,calo_core) PART_NETLIST=$(call own_netlist,ecal_part) \
	    CORE_SPEF=$(call own_spef,calo_core,$(4)) PART_SPEF=$(call own_spef,ecal_part,$(4)) \
	    PROPAGATED=$(own_propagated) SDC=$(subst MODE,$(3),$(2)) \
	    $(OWN_TIMER) signoff/checks/flat_timing.tcl > $(1)/$(3)_$(4).log 2>&1 || { tail -20 $(1)/$(3)_$(4).log; exit 1; }
	@if grep -E '$(OWN_TIMER_FAULTS)' $(1)/$(3)_$(4).log; then \
	    echo "$(1)/$(3)_$(4).log: constraints or parasitics that match nothing"; exit 1; fi

endef

# every session, and what they read: $(call own_flat_run,FOLDER,SDC)
define own_flat_run
	@for file in $(own_inputs); do test -s $$file || { echo "flat timing: missing input $$file"; exit 1; }; done
	@rm -rf $(1) && mkdir -p $(1)
	$(foreach session,$(own_sessions),$(call own_flat_session,$(1),$(2),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))
	@{ echo "described partition: $(call own_described,ecal_part); core level: $(call own_described,calo_core)"; \
	   echo "clocks $(if $(filter 1,$(own_propagated)),propagated,ideal: the sources have no clock tree)"; \
	   echo "propagated $(own_propagated)"; \
	   $(foreach level,ecal_part calo_core,echo "$(level)_netlist $(call own_netlist,$(level))"; \
	       echo "$(level)_spef_ss $(call own_spef,$(level),ss)"; echo "$(level)_spef_ff $(call own_spef,$(level),ff)";) \
	   echo "sessions $(own_sessions)"; } > $(1)/sources.txt
endef

# partition utilization and channels: $(call own_floorplan,PARTITION_DEF,CORE_DEF,OUT)
own_floorplan = $(PYTHON) signoff/checks/floorplan_targets.py --partition-def $(1) --netlist build/ecal_part/synth.v \
    --core-def $(2) $(calo_core_lefs) --utilization $(OWN_UTILIZATION) \
    --utilization-tolerance $(OWN_UTILIZATION_TOLERANCE) --max-channel $(OWN_MAX_CHANNEL) --out $(3)

$(own_flat)/sources.txt: own-force $(own_stage_inputs)
	$(call own_flat_run,$(own_flat),$(OWN_CORE_SDC))

own-checks: own-flat-timing own-budgets own-clock-skew own-floorplan own-loads own-clock-slew

own-flat-timing: $(own_flat)/sources.txt
	$(PYTHON) signoff/checks/flat_report.py $(own_flat) --out $(OWN_OUT)/flat_timing.txt

own-budgets: $(own_flat)/sources.txt
	$(PYTHON) signoff/checks/port_budgets.py $(own_flat) --sdc $(OWN_BUDGET_SDC) --margin $(OWN_BUDGET_MARGIN) \
	    --out $(OWN_OUT)/budgets.txt

own-clock-skew: $(own_flat)/sources.txt
	$(PYTHON) signoff/checks/clock_skew.py $(own_flat) --limit $(OWN_SKEW_LIMIT) --out $(OWN_OUT)/clock_skew.txt

# the core level's extracted load on every partition output, against the
# partition's own constraints
OWN_PART_LIB ?= build/ecal_part/views/ecal_part_ss.lib
OWN_LOAD_SDC ?= constraints/ecal_part.func.sdc
own_loads_table := $(OWN_OUT)/loads.tsv
own_loads_case = $(PYTHON) signoff/checks/partition_loads.py $(own_loads_table) --sdc tests/cases/own_loads_light.sdc \
    --out $(own_cases)/loads.txt

$(own_loads_table): own-force
	@for file in $(call own_netlist,calo_core) $(call own_spef,calo_core,ss) $(OWN_PART_LIB); do \
	    test -s $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@CELL_LIB=$(own_kit)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(own_corner_ss).lib SRAM_LIB=$(own_sram_lib) \
	    PART_LIB=$(OWN_PART_LIB) CORE_NETLIST=$(call own_netlist,calo_core) CORE_SPEF=$(call own_spef,calo_core,ss) \
	    LOADS_OUT=$@ $(OWN_TIMER) signoff/checks/partition_loads.tcl > $(OWN_OUT)/loads.log 2>&1 \
	    || { tail -20 $(OWN_OUT)/loads.log; rm -f $@; exit 1; }
	@if grep -E '$(OWN_TIMER_FAULTS)' $(OWN_OUT)/loads.log; then echo "$@: parasitics that match nothing"; rm -f $@; exit 1; fi

own-loads: $(own_loads_table)
	$(PYTHON) signoff/checks/partition_loads.py $< --sdc $(OWN_LOAD_SDC) --out $(OWN_OUT)/loads.txt

own-floorplan:
	@for file in $(OWN_PARTITION_DEF) $(OWN_CORE_DEF) build/ecal_part/synth.v; do \
	    test -s $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@mkdir -p $(OWN_OUT)
	$(call own_floorplan,$(OWN_PARTITION_DEF),$(OWN_CORE_DEF),$(OWN_OUT)/floorplan.txt)

# slew at every pin of the clock networks of both final layouts, each mode and
# corner, against the limit that the constraints and the libraries give the pin
own_corner_tt := tt_025C_1v80
own_slew := $(OWN_OUT)/clock_slew
own_slew_levels := ecal_part calo_core
own_slew_modes := func shift
own_slew_corners := ss tt ff
own_slew_netlist = build/signoff/$(own_run_$(1))/layout/final.v
own_slew_spef = build/signoff/$(own_run_$(1))/parasitics/$(own_corner_$(2)).spef
own_slew_libraries_ecal_part = $(own_kit)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(own_corner_$(1)).lib
own_slew_libraries_calo_core = $(own_slew_libraries_ecal_part) $(own_sram_lib) $(patsubst %_ss.lib,%_$(1).lib,$(OWN_PART_LIB))
own_slew_inputs := $(sort $(foreach level,$(own_slew_levels),$(call own_slew_netlist,$(level)) \
    $(foreach corner,$(own_slew_corners),$(call own_slew_spef,$(level),$(corner)) \
    $(call own_slew_libraries_$(level),$(corner)))))
own_slew_report = $(PYTHON) signoff/checks/clock_slew.py $(1) --levels $(2) --modes $(3) \
    --corners $(foreach corner,$(4),$(own_corner_$(corner))) --out $(5)

# one level, mode and corner: $(call own_slew_session,FOLDER,LEVEL,MODE,CORNER,SDC[,SPEF])
define own_slew_session
	@echo "clock slew: $(2) $(3) at $(own_corner_$(4))"
	@mkdir -p $(1)
	@SLEW_OUT=$(1)/$(2)_$(3)_$(own_corner_$(4)) LEVEL=$(2) MODE=$(3) CORNER=$(own_corner_$(4)) \
	    LIBRARIES="$(call own_slew_libraries_$(2),$(4))" NETLIST=$(call own_slew_netlist,$(2)) \
	    SPEF=$(or $(6),$(call own_slew_spef,$(2),$(4))) SDC=$(subst LEVEL,$(2),$(subst MODE,$(3),$(5))) \
	    $(OWN_TIMER) signoff/checks/clock_slew.tcl > $(1)/$(2)_$(3)_$(own_corner_$(4)).log 2>&1 \
	    || { tail -20 $(1)/$(2)_$(3)_$(own_corner_$(4)).log; exit 1; }
	@if grep -E '$(OWN_TIMER_FAULTS)' $(1)/$(2)_$(3)_$(own_corner_$(4)).log; then \
	    echo "$(1)/$(2)_$(3)_$(own_corner_$(4)).log: constraints or parasitics that match nothing"; exit 1; fi

endef

$(own_slew)/sources.txt: own-force
	@for file in $(own_slew_inputs); do test -s $$file || { echo "clock slew: missing input $$file"; exit 1; }; done
	@rm -rf $(own_slew) && mkdir -p $(own_slew)
	$(foreach level,$(own_slew_levels),$(foreach mode,$(own_slew_modes),$(foreach corner,$(own_slew_corners),\
	    $(call own_slew_session,$(own_slew),$(level),$(mode),$(corner),constraints/LEVEL.MODE.sdc))))
	@for file in $(own_slew_inputs); do echo "$$file"; done > $@

own-clock-slew: $(own_slew)/sources.txt
	$(call own_slew_report,$(own_slew),$(own_slew_levels),$(own_slew_modes),$(own_slew_corners),$(OWN_OUT)/clock_slew.txt)

# the same with the ECO partition and the core level built on it
own-clock-slew-eco:
	$(MAKE) --no-print-directory own-clock-slew OWN_PART_RUN=ecal_part_eco OWN_CORE_RUN=calo_core_eco \
	    OWN_PART_LIB=build/eco/ecal_part/views/ecal_part_ss.lib OWN_OUT=build/own_checks_eco

# bad inputs: each check must fail on its own, with the message given
own_cases := $(OWN_OUT)/cases
define own_must_fail
	@if $(1) > $(own_cases)/$(2).log 2>&1; then echo "$(2): passed, but must fail"; exit 1; fi
	@grep -q '$(3)' $(own_cases)/$(2).log || { tail -5 $(own_cases)/$(2).log; echo "$(2): failed without '$(3)'"; exit 1; }
	@echo "$(2): fails as it must ($(3))"
endef

own_flat_case = $(PYTHON) signoff/checks/flat_report.py $(own_cases)/flat --out $(own_cases)/flat_timing.txt
own_no_clock_sdc := $(own_cases)/no_clock.func.sdc
own_no_clock_case = FLAT_OUT=$(own_cases)/no_clock CELL_LIB=$(own_kit)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(own_corner_ss).lib \
    SRAM_LIB=$(own_sram_lib) CORE_NETLIST=$(call own_netlist,calo_core) PART_NETLIST=$(call own_netlist,ecal_part) \
    CORE_SPEF=$(call own_spef,calo_core,ss) PART_SPEF=$(call own_spef,ecal_part,ss) PROPAGATED=$(own_propagated) \
    SDC=$(own_no_clock_sdc) $(OWN_TIMER) signoff/checks/flat_timing.tcl
own_budget_case = $(PYTHON) signoff/checks/port_budgets.py $(own_flat) --sdc tests/cases/own_budgets_tight.MODE.sdc \
    --out $(own_cases)/budgets.txt
own_budget_margin_case = $(PYTHON) signoff/checks/port_budgets.py $(own_flat) --sdc $(OWN_BUDGET_SDC) --margin 1.0 \
    --out $(own_cases)/budgets_margin.txt
own_skew_case = $(PYTHON) signoff/checks/clock_skew.py tests/cases/own_skew_late_partition --limit $(OWN_SKEW_LIMIT) \
    --out $(own_cases)/clock_skew.txt
own_channel_case = $(call own_floorplan,$(OWN_PARTITION_DEF),$(own_cases)/wide_channel.def,$(own_cases)/channel.txt)
own_outline_case = $(call own_floorplan,$(own_cases)/wide_outline.def,$(OWN_CORE_DEF),$(own_cases)/outline.txt)

own-checks-cases: $(own_flat)/sources.txt $(own_loads_table)
	@rm -rf $(own_cases) && mkdir -p $(own_cases)
	$(call own_flat_run,$(own_cases)/flat,tests/cases/own_flat_uncertainty.MODE.sdc)
	$(call own_must_fail,$(own_flat_case),flat_uncertainty,FAIL setup slack)
	sed -f tests/cases/own_flat_no_clock.sed constraints/calo_core.func.sdc > $(own_no_clock_sdc)
	@! cmp -s constraints/calo_core.func.sdc $(own_no_clock_sdc) || { echo "no_clock: the scan enable's case line was not found"; exit 1; }
	$(call own_must_fail,$(own_no_clock_case),flat_no_clock,has a time of no clock)
	$(call own_must_fail,$(own_budget_case),budgets_tight,budget of 4.000)
	$(call own_must_fail,$(own_budget_margin_case),budgets_margin,under the margin of 1.000)
	cp -r $(own_flat) $(own_cases)/other_clock
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$8 = "axi_aclk" } { print }' $(own_flat)/func_ss/ports.tsv > $(own_cases)/other_clock/func_ss/ports.tsv
	$(call own_must_fail,$(PYTHON) signoff/checks/port_budgets.py $(own_cases)/other_clock --sdc $(OWN_BUDGET_SDC) \
	    --out $(own_cases)/budgets_other_clock.txt,budgets_other_clock,has a time of axi_aclk)
	$(call own_must_fail,$(own_skew_case),skew_late_partition,boundary paths over)
	$(call own_must_fail,$(own_loads_case),loads_light,against its load of 10.0 fF)
	$(PYTHON) tests/cases/own_bad_floorplan.py $(OWN_PARTITION_DEF) $(OWN_CORE_DEF) $(own_cases)
	$(call own_must_fail,$(own_channel_case),wide_channel,FAIL partition column)
	$(call own_must_fail,$(own_outline_case),wide_outline,FAIL utilization)
	$(MAKE) --no-print-directory own-clock-slew-cases

# clock slew of the core level in the func mode at ss: a clock-path limit that the
# tree misses, a clock that reaches nothing, registers on no clock, and the root
# net's parasitics left out
own_slew_cases := $(own_cases)/clock_slew
own_slew_case = $(call own_slew_report,$(own_slew_cases)/$(1),calo_core,func,ss,$(own_slew_cases)/$(1).txt)
own_slew_bare_spef := $(own_slew_cases)/bare_net.spef

own-clock-slew-cases:
	@rm -rf $(own_slew_cases) && mkdir -p $(own_slew_cases)
	$(call own_slew_session,$(own_slew_cases)/tight,calo_core,func,ss,tests/cases/clock_slew_tight.sdc)
	$(call own_must_fail,$(call own_slew_case,tight),clock_slew_tight,pins over their slew limit)
	$(call own_slew_session,$(own_slew_cases)/idle_clock,calo_core,func,ss,tests/cases/clock_slew_idle_clock.sdc)
	$(call own_must_fail,$(call own_slew_case,idle_clock),clock_slew_idle_clock,clocks whose network has no pins)
	$(call own_slew_session,$(own_slew_cases)/no_axi_clock,calo_core,func,ss,tests/cases/clock_slew_no_axi_clock.sdc)
	$(call own_must_fail,$(call own_slew_case,no_axi_clock),clock_slew_no_axi_clock,register clock pins on no clock network)
	$(PYTHON) tests/cases/clock_slew_bare_net.py $(call own_slew_spef,calo_core,ss) clk_trunk_root_net $(own_slew_bare_spef)
	$(call own_slew_session,$(own_slew_cases)/bare_net,calo_core,func,ss,constraints/calo_core.func.sdc,$(own_slew_bare_spef))
	$(call own_must_fail,$(call own_slew_case,bare_net),clock_slew_bare_net,clock net drivers without parasitics)
