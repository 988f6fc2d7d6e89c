ifndef PNR
include tools/flow.mk
endif

SIGNOFF ?= signoff
PYTHON ?= python3

ifndef stage_key
include flow/common.mk
endif

eco := build/eco
eco_src := $(eco)/src
eco_part := $(eco)/ecal_part
eco_patch := eco/electron_rule.patch
eco_sdc := constraints/ecal_part.func.sdc
eco_start := build/ecal_part/5_finish.odb
eco_rtl := $(eco_src)/rtl/ecal_part/*.sv

# registers whose next state the patch changes, by their RTL names
ECO_REGISTERS := u_eg.electron_q

.PHONY: eco-force
eco-force:

# kit
$(eco_part)/%: export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
$(eco_part)/%: export TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
$(eco_part)/%: export SC_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
$(eco_part)/%: export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
$(eco_part)/%: export LIB_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(eco_part)/%: export LIB_FAST = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
$(eco_part)/%: export RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
$(eco_part)/%: export RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
$(eco_part)/%: export RCX_RULES_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
$(eco_part)/%: export CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
$(eco_part)/%: export DONT_USE_CELLS = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
$(eco_part)/%: export DESIGN_NAME = ecal_part
$(eco_part)/%: export RESULTS_DIR = $(eco_part)
$(eco_part)/%: export REPORTS_DIR = $(eco_part)/reports
$(eco_part)/%: export SDC_FILE = $(eco_sdc)
eco_kit_settings := PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW LIB_FAST RCX_RULES_SLOW RCX_RULES_FAST RCX_RULES_TYPICAL \
    CELL_GDS DONT_USE_CELLS DESIGN_NAME SDC_FILE

# the frozen layout's own settings, which the change keeps
$(eco_part)/%: export MIN_ROUTING_LAYER = met1
$(eco_part)/%: export MAX_ROUTING_LAYER = met4
$(eco_part)/%: export MIN_CLOCK_ROUTING_LAYER = met3
$(eco_part)/%: export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
$(eco_part)/%: export PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
$(eco_part)/%: export DIODE_CELL = sky130_fd_sc_hd__diode_2
$(eco_part)/%: export ANTENNA_RATIO_MARGIN = 30
$(eco_part)/%: export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
    sky130_fd_sc_hd__fill_8
$(eco_part)/%: export SCAN_OUT_PORT = scan_out
$(eco_part)/%: export DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
$(eco_part)/%: export DECAP_RADIUS = 30
$(eco_part)/%: export DECAP_TILE = 50
$(eco_part)/%: export DECAP_RESERVE = 0.10
$(eco_part)/%: export DECAP_CHANNEL_RESERVE = 0.5
$(eco_part)/%: export DECAP_RESERVE_MIN_SITES = 10
eco_layout_settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER TAP_CELL_NAME PADDED_CELLS \
    DIODE_CELL ANTENNA_RATIO_MARGIN FILL_CELLS SCAN_OUT_PORT REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN DECAP_CELLS \
    DECAP_RADIUS DECAP_TILE DECAP_RESERVE DECAP_CHANNEL_RESERVE DECAP_RESERVE_MIN_SITES

# The new cells are repaired on placement estimates, and their routed wires
# were extracted at up to 1.44 times those, so the repair keeps 40% of each
# slew and capacitance limit in hand.
$(eco_part)/%: export REPAIR_SLEW_MARGIN = 40
$(eco_part)/%: export REPAIR_CAP_MARGIN = 40

# the change
$(eco_part)/%: export ECO_START = $(eco_start)
$(eco_part)/%: export ECO_NETLIST = $(eco_part)/synth.v
$(eco_part)/%: export ECO_RECORD = $(eco_part)/synth_registers.tsv
$(eco_part)/%: export ECO_REGISTERS := $(ECO_REGISTERS)
$(eco_part)/%: export ECO_CONE = $(eco_part)/cone.tcl

# The copy is of the committed project, so that work in progress in the
# checkout never reaches the changed design.
$(eco)/src.key: eco-force
	$(call stage_key,$(eco_patch),$(shell git rev-parse HEAD^{tree}))

# The patched copy. The patch holds the source change only, and the copy's
# expected results are generated from its own model, as the committed ones are.
$(eco_src)/.patched: $(eco)/src.key
	@! grep -q '^+++ b/tests/cases/' $(eco_patch) \
	    || { echo "$(eco_patch): expected results are generated in the copy, not patched"; exit 1; }
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	git archive HEAD | tar -x -C $(eco_src)
	patch -p1 -d $(eco_src) -s --no-backup-if-mismatch < $(eco_patch)
	cd $(eco_src) && $(PYTHON) -m unittest -q tests/test_model.py
	rm -f $(eco_src)/tests/cases/*.hex $(eco_src)/tests/cases/*.txt
	cd $(eco_src) && $(PYTHON) tests/gen_cases.py > ../gen_cases.log
	@touch $@

# The patch anew, from the committed project to a patched tree: ECO_TREE, or by
# default the committed project with the present patch applied. It covers the
# files that the present patch names, or ECO_FILES, and never tests/cases.
ECO_TREE ?=
ECO_FILES ?= $(shell sed -n 's|^+++ b/||p' $(eco_patch))
eco_tree = $(or $(ECO_TREE),$(eco)/patch/b)

.PHONY: eco-patch
eco-patch:
	rm -rf $(eco)/patch && mkdir -p $(eco)/patch/a $(eco)/patch/b
	git archive HEAD | tar -x -C $(eco)/patch/a
	git archive HEAD | tar -x -C $(eco)/patch/b
	patch -p1 -d $(eco)/patch/b -s --no-backup-if-mismatch < $(eco_patch)
	{ sed -n '1,/^--- a\//p' $(eco_patch) | sed '$$d'; \
	    for file in $(filter-out tests/cases/%,$(ECO_FILES)); do \
	        diff -uN --label a/$$file --label b/$$file $(eco)/patch/a/$$file $(eco_tree)/$$file; \
	        test $$? -le 1 || exit 1; \
	    done; } > $(eco)/patch/electron_rule.patch
	mv $(eco)/patch/electron_rule.patch $(eco_patch)

# synthesis of the patched RTL
$(eco_part)/synth.key: $(eco_src)/.patched eco-force
	$(call stage_key,$(eco_rtl) $(eco_sdc) tools/synth.tcl tools/flow.mk,)

$(eco_part)/synth.v: $(eco_part)/synth.key
	$(call synthesize,ecal_part,$(eco_sdc),$(eco_part),$(eco_rtl),-reset rst_n)

# fan-in cones of the changed registers in the new netlist
$(eco_part)/cone.key: $(eco_part)/synth.v eco-force
	$(call stage_key,$(eco_part)/synth.v $(eco_part)/synth_registers.tsv flow/eco/extract.tcl flow/eco/cone.tcl \
	    tools/flow.mk,$(call settings_of,TECH_LEF SC_LEF LIB_SLOW DESIGN_NAME ECO_REGISTERS))

$(eco_part)/cone.tcl: $(eco_part)/cone.key
	$(call pnr_stage,flow/eco/extract.tcl,$(eco_part)/logs/extract.log)

# the cones replaced in the frozen routed database
$(eco_part)/6_eco.key: $(eco_start) $(eco_part)/cone.tcl eco-force
	$(call stage_key,$(eco_start) $(eco_part)/cone.tcl $(eco_sdc) flow/eco/6_eco.tcl flow/eco/cone.tcl flow/decap/place.tcl \
	    flow/ecal_part/checks.tcl flow/ecal_part/reports.tcl tools/flow.mk, \
	    $(call settings_of,$(eco_kit_settings) $(eco_layout_settings)))

$(eco_part)/6_eco.odb: $(eco_part)/6_eco.key
	$(call pnr_stage,flow/eco/6_eco.tcl,$(eco_part)/logs/6_eco.log)

$(eco_part)/6_eco.def $(eco_part)/6_eco.v $(eco_part)/6_eco.functional.v: $(eco_part)/6_eco.odb ;
$(eco_part)/6_eco.%.spef: $(eco_part)/6_eco.odb ;

$(eco_part)/6_eco.gds: $(eco_part)/6_eco.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$< -rd gds=$@ -rd top=$(DESIGN_NAME) -rd lefs="$(TECH_LEF) $(SC_LEF)" \
	    -rd cells=$(CELL_GDS) -rd layers=$(PLATFORM_DIR)/sky130hd.lyt > $(eco_part)/logs/6_eco_gds.log 2>&1 \
	    || { tail -20 $(eco_part)/logs/6_eco_gds.log; exit 1; }

# views of the changed partition for the level above, one corner a session
eco_views := $(eco_part)/views
$(eco_part)/%: export VIEWS_DIR = $(eco_views)
$(eco_part)/%: export VIEW_DB = $(eco_part)/6_eco.odb
$(eco_part)/%: export VIEW_SDC = $(eco_views)/ecal_part.sdc

$(eco_views)/ecal_part.sdc: $(eco_sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

eco_view_inputs := $(eco_part)/6_eco.odb $(eco_views)/ecal_part.sdc $(foreach corner,ss tt ff,$(eco_part)/6_eco.$(corner).spef)

$(eco_views)/views.key: $(eco_view_inputs) eco-force
	$(call stage_key,$(eco_view_inputs) flow/ecal_part/views.tcl tools/flow.mk,$(call settings_of,$(eco_kit_settings)))

$(eco_views)/ecal_part_ss.lib: export VIEW_CORNER = ss
$(eco_views)/ecal_part_ss.lib: export VIEW_LIB_CORNER = ss_100C_1v60
$(eco_views)/ecal_part_ss.lib: export VIEW_LEF = 1
$(eco_views)/ecal_part_ss.lib: export VIEW_SPEF = $(eco_part)/6_eco.ss.spef
$(eco_views)/ecal_part_tt.lib: export VIEW_CORNER = tt
$(eco_views)/ecal_part_tt.lib: export VIEW_LIB_CORNER = tt_025C_1v80
$(eco_views)/ecal_part_tt.lib: export VIEW_LEF = 0
$(eco_views)/ecal_part_tt.lib: export VIEW_SPEF = $(eco_part)/6_eco.tt.spef
$(eco_views)/ecal_part_ff.lib: export VIEW_CORNER = ff
$(eco_views)/ecal_part_ff.lib: export VIEW_LIB_CORNER = ff_n40C_1v95
$(eco_views)/ecal_part_ff.lib: export VIEW_LEF = 0
$(eco_views)/ecal_part_ff.lib: export VIEW_SPEF = $(eco_part)/6_eco.ff.spef

$(eco_views)/ecal_part_%.lib: $(eco_views)/views.key
	$(call pnr_stage,flow/ecal_part/views.tcl,$(eco_views)/logs/$*.log)

$(eco_views)/ecal_part.lef: $(eco_views)/ecal_part_ss.lib ;

# equivalence of the final netlist with the patched RTL in functional mode
$(eco_part)/equiv_finish.key: $(eco_part)/6_eco.odb eco-force
	$(call stage_key,$(eco_part)/6_eco.functional.v $(eco_rtl) tools/flow.mk,)

$(eco_part)/equiv_finish.pass: $(eco_part)/equiv_finish.key
	$(call equiv_rtl,ecal_part,$(eco_part)/equiv_finish,$(eco_rtl),$(eco_part)/6_eco.functional.v,,scan_out,scan_en)
	@touch $@

.PHONY: eco eco-views eco-equiv eco-signoff
eco: $(eco_part)/6_eco.gds eco-views

eco-views: $(eco_views)/ecal_part.lef $(eco_views)/ecal_part_ss.lib $(eco_views)/ecal_part_tt.lib \
    $(eco_views)/ecal_part_ff.lib

eco-equiv: $(eco_part)/equiv_finish.pass

# whole sign-off run of the changed partition
eco-signoff: eco eco-equiv
	$(SIGNOFF) run signoff/ecal_part_eco.toml
