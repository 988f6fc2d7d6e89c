# decoupling: the capacitance of the kit's decoupling cells, and what each level
# needs from the power, activity, timing and layout of its sign-off run

ifndef OWN_TIMER
include tools/checks.mk
endif

PYTHON ?= python3

# sign-off runs under build/signoff, and the partition's typical timing view that
# the core level's run was timed with
DECAP_PART_RUN ?= ecal_part
DECAP_CORE_RUN ?= calo_core
DECAP_PART_LIB ?= build/ecal_part/views/ecal_part_tt.lib
DECAP_OUT ?= build/decap
DECAP_TABLES ?= flow/decap

decap_kit := $(PDK_ROOT)/sky130A/libs.ref
decap_cell_lib := $(decap_kit)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
decap_sram := sky130_sram_1kbyte_1rw1r_32x256_8
decap_sram_lib := $(decap_kit)/sky130_sram_macros/lib/$(decap_sram)_TT_1p8V_25C.lib
decap_sram_lef := build/calo_core/views/$(decap_sram).lef
decap_runs := $(DECAP_OUT)/runs

.PHONY: decap-cells decap-need decap-cases decap-force
decap-force:

decap-cells:
	@mkdir -p $(DECAP_OUT)/cells
	$(PYTHON) flow/decap/cell_caps.py --work $(DECAP_OUT)/cells --cells $(DECAP_TABLES)/cell_caps.csv \
	    --well $(DECAP_TABLES)/well_caps.csv

# switching windows and net capacitance of one run at the typical corner:
# $(call decap_windows,RUN,TOP,LIBS,GROUPS)
define decap_windows
	@for file in build/signoff/$(1)/layout/final.v build/signoff/$(1)/parasitics/tt_025C_1v80.spef $(3); do \
	    test -s $$file || { echo "decap: missing input $$file"; exit 1; }; done
	@rm -rf $(decap_runs)/$(1) && mkdir -p $(decap_runs)/$(1)
	@echo "decap windows: $(1)"
	@DECAP_LIBS="$(3)" DECAP_NETLIST=build/signoff/$(1)/layout/final.v DECAP_TOP=$(2) \
	    DECAP_SPEF=build/signoff/$(1)/parasitics/tt_025C_1v80.spef DECAP_SDC=constraints/$(2).func.sdc \
	    DECAP_WINDOWS=$(decap_runs)/$(1)/windows.tsv DECAP_NETS=$(decap_runs)/$(1)/nets.tsv \
	    $(if $(4),DECAP_GROUPS=$(4) DECAP_GROUPS_OUT=$(decap_runs)/$(1)/groups.tsv) \
	    $(OWN_TIMER) flow/decap/windows.tcl > $(decap_runs)/$(1)/windows.log 2>&1 \
	    || { tail -20 $(decap_runs)/$(1)/windows.log; rm -rf $(decap_runs)/$(1); exit 1; }
	@if grep -E '$(OWN_TIMER_FAULTS)' $(decap_runs)/$(1)/windows.log; then \
	    echo "$(decap_runs)/$(1)/windows.log: constraints or parasitics that match nothing"; rm -rf $(decap_runs)/$(1); exit 1; fi
endef

# $(call decap_need,PART_RUN_FOLDER,CORE_RUN_FOLDER,OUT_FOLDER)
decap_need = $(PYTHON) flow/decap/need.py --part-run $(1) --core-run $(2) \
    --part-timing $(decap_runs)/$(DECAP_PART_RUN) --core-timing $(decap_runs)/$(DECAP_CORE_RUN) \
    --cells $(DECAP_TABLES)/cell_caps.csv --well $(DECAP_TABLES)/well_caps.csv --limits signoff/calo_core.limits.toml \
    --sram-lef $(decap_sram_lef) --groups-out $(3)/need.csv --levels-out $(3)/levels.csv --profile-out $(DECAP_OUT)/profile.csv

$(decap_runs)/$(DECAP_PART_RUN)/windows.tsv: decap-force
	$(call decap_windows,$(DECAP_PART_RUN),ecal_part,$(decap_cell_lib))

$(decap_runs)/$(DECAP_CORE_RUN)/windows.tsv: decap-force
	$(call decap_windows,$(DECAP_CORE_RUN),calo_core,$(decap_cell_lib) $(DECAP_PART_LIB) $(decap_sram_lib),flow/decap/groups.tcl)

decap-need: $(decap_runs)/$(DECAP_PART_RUN)/windows.tsv $(decap_runs)/$(DECAP_CORE_RUN)/windows.tsv
	$(call decap_need,build/signoff/$(DECAP_PART_RUN),build/signoff/$(DECAP_CORE_RUN),$(DECAP_TABLES)) > $(DECAP_OUT)/need.log \
	    || { cat $(DECAP_OUT)/need.log; exit 1; }
	@echo "decap: $(DECAP_TABLES)/need.csv and $(DECAP_TABLES)/levels.csv from build/signoff/$(DECAP_PART_RUN) and build/signoff/$(DECAP_CORE_RUN)"

# bad inputs: the partition run with an unparsed power line, and with its activity missing
decap_cases := $(DECAP_OUT)/cases
define decap_must_fail
	@if $(1) > $(decap_cases)/$(2).log 2>&1; then echo "$(2): passed, but must fail"; exit 1; fi
	@grep -q '$(3)' $(decap_cases)/$(2).log || { tail -5 $(decap_cases)/$(2).log; echo "$(2): failed without '$(3)'"; exit 1; }
	@echo "$(2): fails as it must ($(3))"
endef

decap-cases: $(decap_runs)/$(DECAP_PART_RUN)/windows.tsv $(decap_runs)/$(DECAP_CORE_RUN)/windows.tsv
	@rm -rf $(decap_cases) && mkdir -p $(decap_cases)/tables
	cp -rs $(CURDIR)/build/signoff/$(DECAP_PART_RUN) $(decap_cases)/unparsed
	rm $(decap_cases)/unparsed/power/instances.tsv && cp tests/cases/decap_unparsed_instances.tsv $(decap_cases)/unparsed/power/instances.tsv
	$(call decap_must_fail,$(call decap_need,$(decap_cases)/unparsed,build/signoff/$(DECAP_CORE_RUN),$(decap_cases)/tables),unparsed_instances,instances.tsv:3: unparsed line)
	cp -rs $(CURDIR)/build/signoff/$(DECAP_PART_RUN) $(decap_cases)/missing
	rm $(decap_cases)/missing/activity/activity.tcl
	$(call decap_must_fail,$(call decap_need,$(decap_cases)/missing,build/signoff/$(DECAP_CORE_RUN),$(decap_cases)/tables),missing_activity,missing input .*activity.tcl)
