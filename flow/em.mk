# electromigration of the supply grid and the routed nets of every layout that
# make signoff signs, from each one's sign-off run

ifndef OWN_TIMER
include tools/checks.mk
endif

PYTHON ?= python3

EM_OUT ?= build/em
EM_LAYOUTS ?= ecal_part ecal_part_eco calo_core calo_core_eco calo_core_flag_eco

# The LEF's limits hold at a junction temperature of 90 C, and the sign-off
# corner runs at 100 C. The kit gives no rule for another temperature, so every
# limit is derated by Black's equation with n = 2 and Ea = 0.9 eV, the least
# favourable of the published values: exp(Ea / (n k) (1 / 373.15 K - 1 / 363.15 K)).
EM_TEMPERATURE ?= 100
EM_DERATE ?= 0.680

# The drop analysis runs at the typical 1.80 V. Supply current is judged at the
# fast corner's 1.95 V, where the dynamic current is highest.
EM_SUPPLY_SCALE ?= 1.0833

# nets are charged at the corner with the fastest edges
EM_CORNER ?= ff_n40C_1v95
EM_VOLTS ?= 1.95
EM_CLOCK_DRIVERS ?= ^(clk|axi)_(trunk|branch|pad)

em_platform := $(FLOW_HOME)/platforms/sky130hd
em_tech_lef := $(em_platform)/lef/sky130_fd_sc_hd.tlef
em_cell_lef := $(em_platform)/lef/sky130_fd_sc_hd_merged.lef
em_kit := $(PDK_ROOT)/sky130A/libs.ref
em_cell_lib := $(em_kit)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(EM_CORNER).lib
em_sram_lib := $(em_kit)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
em_view := $(firstword $(subst _, ,$(EM_CORNER)))

# configuration, level and the partition's view of each layout
em_config_ecal_part := signoff/ecal_part.toml
em_config_ecal_part_eco := signoff/ecal_part_eco.toml
em_config_calo_core := signoff/calo_core.toml
em_config_calo_core_eco := build/eco/calo_core/calo_core_eco.toml
em_config_calo_core_flag_eco := signoff/calo_core_flag_eco.toml
em_level = $(if $(filter ecal_part%,$(1)),ecal_part,calo_core)
em_part_lib_calo_core := build/ecal_part/views/ecal_part_$(em_view).lib
em_part_lib_calo_core_eco := build/eco/ecal_part/views/ecal_part_$(em_view).lib
em_part_lib_calo_core_flag_eco := build/eco/ecal_part/views/ecal_part_$(em_view).lib
em_libraries = $(em_cell_lib) $(if $(filter calo_core,$(call em_level,$(1))),$(em_sram_lib) $(em_part_lib_$(1)))

# $(call em_grid,NAME,IR_FOLDER,REPORT[,DEF])
em_grid = $(PYTHON) flow/em/grid.py --name $(1) --config $(em_config_$(1)) --lef $(em_tech_lef) --ir $(2) \
    --temperature $(EM_TEMPERATURE) --derate $(EM_DERATE) --scale $(EM_SUPPLY_SCALE) --out $(3) $(if $(4),--def $(4))

# $(call em_nets,NAME,DRIVERS,SPEF,REPORT[,DEF])
em_nets = $(PYTHON) flow/em/nets.py --name $(1) --config $(em_config_$(1)) --lef $(em_tech_lef) --lef $(em_cell_lef) \
    --run build/signoff/$(1) --drivers $(2) --spef $(3) --liberty $(em_cell_lib) --volts $(EM_VOLTS) \
    --clock-drivers '$(EM_CLOCK_DRIVERS)' --temperature $(EM_TEMPERATURE) --derate $(EM_DERATE) --out $(4) $(if $(5),--def $(5))

em_spef = build/signoff/$(1)/parasitics/$(EM_CORNER).spef
em_def = $(shell $(PYTHON) -c "import tomllib; print(tomllib.load(open('$(em_config_$(1))', 'rb'))['files']['def'])")

.PHONY: em-checks em-grid em-nets em-cases em-force $(addprefix em-grid-,$(EM_LAYOUTS)) $(addprefix em-nets-,$(EM_LAYOUTS))
em-force:

# every layout runs, and the target fails at the end if any failed
em-checks:
	@failed=""; for name in $(EM_LAYOUTS); do \
	    $(MAKE) --no-print-directory em-grid-$$name || failed="$$failed grid:$$name"; \
	    $(MAKE) --no-print-directory em-nets-$$name || failed="$$failed nets:$$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "electromigration checks that failed:$$failed"; exit 1; fi; \
	echo "electromigration of grid and nets passed on: $(EM_LAYOUTS)"

em-grid: $(addprefix em-grid-,$(EM_LAYOUTS))
em-nets: $(addprefix em-nets-,$(EM_LAYOUTS))

$(addprefix em-grid-,$(EM_LAYOUTS)): em-grid-%:
	@mkdir -p $(EM_OUT)/$*
	$(call em_grid,$*,build/signoff/$*/ir,$(EM_OUT)/$*/grid.txt) > $(EM_OUT)/$*/grid.log 2>&1 \
	    || { grep -E '^FAIL' $(EM_OUT)/$*/grid.log | head -20; exit 1; }
	@tail -1 $(EM_OUT)/$*/grid.txt

# driver, slews and loads of every net from the timer, on the run's netlist and parasitics
$(EM_OUT)/%/drivers.tsv: em-force
	@for file in build/signoff/$*/layout/final.v $(call em_spef,$*) $(call em_libraries,$*); do \
	    test -s $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@LIBRARIES="$(call em_libraries,$*)" NETLIST=build/signoff/$*/layout/final.v LEVEL=$(call em_level,$*) \
	    SPEF=$(call em_spef,$*) SDC=constraints/$(call em_level,$*).func.sdc DRIVERS_OUT=$@.new \
	    $(OWN_TIMER) flow/em/drivers.tcl > $(@D)/drivers.log 2>&1 || { tail -20 $(@D)/drivers.log; rm -f $@.new; exit 1; }
	@if grep -E '$(OWN_TIMER_FAULTS)' $(@D)/drivers.log; then \
	    echo "$(@D)/drivers.log: constraints or parasitics that match nothing"; rm -f $@.new; exit 1; fi
	@grep -q '^drivers: done' $(@D)/drivers.log || { echo "$(@D)/drivers.log: the timer did not finish"; exit 1; }
	@mv $@.new $@

$(addprefix em-nets-,$(EM_LAYOUTS)): em-nets-%: $(EM_OUT)/%/drivers.tsv
	$(call em_nets,$*,$<,$(call em_spef,$*),$(EM_OUT)/$*/nets.txt) > $(EM_OUT)/$*/nets.log 2>&1 \
	    || { grep -E '^FAIL' $(EM_OUT)/$*/nets.log | head -20; exit 1; }
	@tail -1 $(EM_OUT)/$*/nets.txt

# Planted faults: a table's busiest supply via put back to a single cut, a slanted
# grid row whose end lies off the strap's width, a planned clock net's
# first piece narrower than its layer allows, a missing and a garbled current
# file, a grid row off every shape, a cut layer without its limit, a wire on
# li1, a net whose parasitics were dropped, and limits derated to no temperature.
# Each check must fail with the message given.
em_cases := $(EM_OUT)/cases
EM_CASE_TABLE ?= u_ecal_table0.u_macro
EM_CASE_CLOCK_NET ?= clk_trunk_hcal0_corridor_net

# $(call em_must_fail,COMMAND,CASE,MESSAGE)
define em_must_fail
	@if $(1) > $(em_cases)/$(2).log 2>&1; then echo "$(2): passed, but must fail"; exit 1; fi
	@grep -q '$(3)' $(em_cases)/$(2).log || { tail -5 $(em_cases)/$(2).log; echo "$(2): failed without '$(3)'"; exit 1; }
	@echo "$(2): fails as it must ($(3))"
endef

em-cases: $(EM_OUT)/calo_core/drivers.tsv $(EM_OUT)/ecal_part/drivers.tsv
	@rm -rf $(em_cases) && mkdir -p $(em_cases)
	$(PYTHON) tests/cases/em_single_via.py --config $(em_config_calo_core) --lef $(em_tech_lef) \
	    --ir build/signoff/calo_core/ir --net VDD --instance $(EM_CASE_TABLE) --out $(em_cases)/single_via
	$(call em_must_fail,$(call em_grid,calo_core,build/signoff/calo_core/ir,$(em_cases)/single_via.txt,$(em_cases)/single_via/layout.def),single_via,VDD over its limit: .* at via4 em_case_single_via4. 1 cut)
	mkdir -p $(em_cases)/missing && cp build/signoff/ecal_part/ir/VDD.current.csv build/signoff/ecal_part/ir/*.log $(em_cases)/missing/
	$(call em_must_fail,$(call em_grid,ecal_part,$(em_cases)/missing,$(em_cases)/missing.txt),missing_current,missing input .*VSS.current.csv)
	mkdir -p $(em_cases)/unparsed && cp build/signoff/ecal_part/ir/*.current.csv build/signoff/ecal_part/ir/*.log $(em_cases)/unparsed/
	sed -i '3s/,[^,]*$$/,1.2.3e-05/' $(em_cases)/unparsed/VSS.current.csv
	$(call em_must_fail,$(call em_grid,ecal_part,$(em_cases)/unparsed,$(em_cases)/unparsed.txt),unparsed_row,VSS.current.csv:3: unparsed row)
	mkdir -p $(em_cases)/off_shape && cp build/signoff/ecal_part/ir/VSS.current.csv build/signoff/ecal_part/ir/*.log $(em_cases)/off_shape/
	awk -F, -v OFS=, 'NR == 2 { $$3 = sprintf("%.4f", $$3 + 0.01); $$6 = sprintf("%.4f", $$6 + 0.01) } { print }' \
	    build/signoff/ecal_part/ir/VDD.current.csv > $(em_cases)/off_shape/VDD.current.csv
	$(call em_must_fail,$(call em_grid,ecal_part,$(em_cases)/off_shape,$(em_cases)/off_shape.txt),off_shape,VDD has 1 rows that match no shape)
	mkdir -p $(em_cases)/slanted && cp build/signoff/calo_core/ir/VSS.current.csv build/signoff/calo_core/ir/*.log $(em_cases)/slanted/
	awk -F, -v OFS=, '!done && $$1 == "met5" && $$4 == "met5" && $$3 == $$6 { $$6 = sprintf("%.4f", $$6 + 2.0); done = 1 } { print }' \
	    build/signoff/calo_core/ir/VDD.current.csv > $(em_cases)/slanted/VDD.current.csv
	$(call em_must_fail,$(call em_grid,calo_core,$(em_cases)/slanted,$(em_cases)/slanted.txt),slanted_off_shape,VDD has 1 rows that match no shape)
	$(PYTHON) tests/cases/em_narrow_clock.py $(call em_def,calo_core) $(EM_CASE_CLOCK_NET) $(em_cases)/narrow_clock.def
	$(call em_must_fail,$(call em_nets,calo_core,$(EM_OUT)/calo_core/drivers.tsv,$(call em_spef,calo_core),$(em_cases)/narrow_clock.txt,$(em_cases)/narrow_clock.def),narrow_clock,net $(EM_CASE_CLOCK_NET) over its rms limit)
	sed '/^LAYER via4$$/,/^END via4$$/{/DCCURRENTDENSITY/d}' $(em_tech_lef) > $(em_cases)/via4_no_limit.tlef
	$(call em_must_fail,$(PYTHON) flow/em/grid.py --name calo_core --config $(em_config_calo_core) --lef $(em_cases)/via4_no_limit.tlef \
	    --ir build/signoff/calo_core/ir --out $(em_cases)/via4_no_limit.txt,via4_no_limit,VDD has [0-9]* rows on via4. which has no limit)
	awk '!done && /^ *NEW li1 \( [0-9]+ [0-9]+ \) L1M1_PR$$/ { print; print "      NEW li1 ( " $$4 " " $$5 " ) ( * " $$5 + 340 " )"; done = 1; next } { print }' \
	    $(call em_def,ecal_part) > $(em_cases)/li1_wire.def
	$(call em_must_fail,$(call em_nets,ecal_part,$(EM_OUT)/ecal_part/drivers.tsv,$(call em_spef,ecal_part),$(em_cases)/li1_wire.txt,$(em_cases)/li1_wire.def),li1_wire,has 1 wire pieces on li1)
	$(PYTHON) tests/cases/em_drop_parasitics.py $(call em_spef,ecal_part) clknet_leaf_18_clk $(em_cases)/no_parasitics.spef
	$(call em_must_fail,$(call em_nets,ecal_part,$(EM_OUT)/ecal_part/drivers.tsv,$(em_cases)/no_parasitics.spef,$(em_cases)/no_parasitics.txt),no_parasitics,net clknet_leaf_18_clk has no parasitics)
	$(call em_must_fail,$(call em_grid,ecal_part,build/signoff/ecal_part/ir,$(em_cases)/no_temperature.txt) --temperature 90 --derate 0.5,no_temperature,does not fit a junction temperature of 90 C)
