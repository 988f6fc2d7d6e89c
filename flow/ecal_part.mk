ifndef PNR
include tools/flow.mk
endif

SIGNOFF ?= signoff
PYTHON ?= python3

ecal_part := build/ecal_part
ecal_part_sdc := constraints/ecal_part.func.sdc
ecal_part_json := designs/ecal_part.json

# the sources, as the design description lists them
ecal_part_rtl := $(if $(wildcard $(ecal_part_json)),$(shell $(PYTHON) -c \
    "import glob, json; print(' '.join(f for p in json.load(open('$(ecal_part_json)'))['files'] for f in sorted(glob.glob(p))))"), \
    $(wildcard rtl/ecal_part/*.sv))

ifndef stage_key
include flow/common.mk
endif

.PHONY: ecal_part-force
ecal_part-force:

# kit
$(ecal_part)/%: export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
$(ecal_part)/%: export TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
$(ecal_part)/%: export SC_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
$(ecal_part)/%: export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
$(ecal_part)/%: export LIB_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(ecal_part)/%: export LIB_FAST = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
$(ecal_part)/%: export RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
$(ecal_part)/%: export RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
$(ecal_part)/%: export RCX_RULES_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
$(ecal_part)/%: export CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
$(ecal_part)/%: export DONT_USE_CELLS = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
$(ecal_part)/%: export DESIGN_NAME = ecal_part
$(ecal_part)/%: export RESULTS_DIR = $(ecal_part)
$(ecal_part)/%: export REPORTS_DIR = $(ecal_part)/reports
$(ecal_part)/%: export NETLIST = $(ecal_part)/synth.v
$(ecal_part)/%: export SDC_FILE = $(ecal_part_sdc)
ecal_part_kit_settings := PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW LIB_FAST RCX_RULES_SLOW RCX_RULES_FAST RCX_RULES_TYPICAL CELL_GDS \
    DONT_USE_CELLS DESIGN_NAME NETLIST SDC_FILE

# floorplan
# The outline holds the first synthesis at 52% utilization: 88,708 um2 of cells
# and 2,362 taps of 1.25 um2 need 176,275 um2 of core. At 187 rows (508.64 um, near
# the planned 513 um) that is 346.6 um of width, so 754 sites (346.84 um), with a
# margin of one row and six sites, give a die of 352.36 x 514.08 um.
$(ecal_part)/%: export DIE_AREA = 0 0 352.36 514.08
$(ecal_part)/%: export CORE_AREA = 2.76 2.72 349.60 511.36
$(ecal_part)/%: export PLACE_SITE = unithd
$(ecal_part)/%: export UTILIZATION = 52
$(ecal_part)/%: export MIN_ROUTING_LAYER = met1
$(ecal_part)/%: export MAX_ROUTING_LAYER = met4
$(ecal_part)/%: export MIN_CLOCK_ROUTING_LAYER = met3
$(ecal_part)/%: export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
$(ecal_part)/%: export TAP_DISTANCE = 14
$(ecal_part)/%: export PIN_LAYER_EAST_WEST = met3
$(ecal_part)/%: export PIN_LAYER_NORTH_SOUTH = met2
$(ecal_part)/%: export PIN_CORNER_KEEPOUT = 6
$(ecal_part)/%: export PIN_LENGTH = 1.0
$(ecal_part)/%: export PDN_RAIL_WIDTH = 0.48
$(ecal_part)/%: export PDN_STRAP_LAYER = met4
$(ecal_part)/%: export PDN_STRAP_WIDTH = 1.6
$(ecal_part)/%: export PDN_STRAP_PITCH = 27.14
$(ecal_part)/%: export PDN_STRAP_OFFSET = 13.57
$(ecal_part)/%: export SCAN_ENABLE_PORT = scan_en
ecal_part_floorplan_settings := DIE_AREA CORE_AREA PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    MIN_CLOCK_ROUTING_LAYER TAP_CELL_NAME TAP_DISTANCE PIN_LAYER_EAST_WEST PIN_LAYER_NORTH_SOUTH \
    PIN_CORNER_KEEPOUT PIN_LENGTH PDN_RAIL_WIDTH PDN_STRAP_LAYER PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET \
    SCAN_ENABLE_PORT

# placement
$(ecal_part)/%: export PLACE_DENSITY = 0.62
$(ecal_part)/%: export GPL_KEEP_OVERFLOW = 0
$(ecal_part)/%: export SCAN_CHAINS = 8
$(ecal_part)/%: export SCAN_IN_PORT = scan_in
$(ecal_part)/%: export SCAN_OUT_PORT = scan_out
$(ecal_part)/%: export SCAN_LANE_HEIGHT = 11
$(ecal_part)/%: export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_2
$(ecal_part)/%: export CASE_PORTS = scan_en
# The tie cell and the smallest and2 have implant (npc) shapes that stop short of
# their edges, which breaks npc.2 against a neighbor whose implant reaches its
# edge, so both keep one site clear on each side in every legalization.
$(ecal_part)/%: export PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
$(ecal_part)/%: export TIE_LOW_PORT = sky130_fd_sc_hd__conb_1/LO
$(ecal_part)/%: export TIE_HIGH_PORT = sky130_fd_sc_hd__conb_1/HI
$(ecal_part)/%: export TIE_SEPARATION = 3
ecal_part_place_settings := PLACE_DENSITY GPL_KEEP_OVERFLOW SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_LANE_HEIGHT \
    PORT_BUFFER_CELL CASE_PORTS PADDED_CELLS TIE_LOW_PORT TIE_HIGH_PORT TIE_SEPARATION

# clock tree and repair
# The skew bound keeps the registers on port paths near the mean arrival that the
# port budgets count from. The hold margin covers the gap between the flow's
# estimates and extraction at the fast corner. Setup needs no margin: the flow's
# extraction gives the routed partition 11% more wire capacitance than the
# sign-off extraction, and the worst internal path of run 701 had +0.020 ns in
# the flow and +0.385 ns at sign-off.
$(ecal_part)/%: export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
$(ecal_part)/%: export CTS_ROOT_BUF = sky130_fd_sc_hd__clkbuf_16
$(ecal_part)/%: export CTS_MAX_SKEW = 0.15
$(ecal_part)/%: export SETUP_SLACK_MARGIN = 0
$(ecal_part)/%: export HOLD_SLACK_MARGIN = 0.10
ecal_part_cts_settings := CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN

# routing
$(ecal_part)/%: export ROUTING_LAYER_ADJUSTMENTS = met1 0.6 met2 0.45 met3 0.2 met4 0.15
$(ecal_part)/%: export DIODE_CELL = sky130_fd_sc_hd__diode_2
$(ecal_part)/%: export ANTENNA_RATIO_MARGIN = 30
# Decoupling fills the empty rows before detailed routing. Every 50 um tile keeps
# 10% of its free sites as plain fill, in gaps of ten sites or more, so that an
# ECO within the specification's 3% of the cells finds room near its logic.
$(ecal_part)/%: export DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
$(ecal_part)/%: export DECAP_RADIUS = 30
$(ecal_part)/%: export DECAP_TILE = 50
$(ecal_part)/%: export DECAP_RESERVE = 0.10
$(ecal_part)/%: export DECAP_CHANNEL_RESERVE = 0.5
$(ecal_part)/%: export DECAP_RESERVE_MIN_SITES = 10
ecal_part_route_settings := ROUTING_LAYER_ADJUSTMENTS DIODE_CELL ANTENNA_RATIO_MARGIN DECAP_CELLS DECAP_RADIUS \
    DECAP_TILE DECAP_RESERVE DECAP_CHANNEL_RESERVE DECAP_RESERVE_MIN_SITES

# finish
$(ecal_part)/%: export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
    sky130_fd_sc_hd__fill_8
ecal_part_finish_settings := FILL_CELLS DECAP_CELLS

# synthesis
$(ecal_part)/synth.key: ecal_part-force
	$(call stage_key,$(ecal_part_rtl) $(ecal_part_sdc) tools/synth.tcl tools/flow.mk,$(ecal_part_rtl))

$(ecal_part)/synth.v: $(ecal_part)/synth.key
	$(call synthesize,ecal_part,$(ecal_part_sdc),$(ecal_part),$(ecal_part_rtl),-reset rst_n)

# floorplan
$(ecal_part)/1_floorplan.key: $(ecal_part)/synth.v ecal_part-force
	$(call stage_key,$(ecal_part)/synth.v $(ecal_part_sdc) flow/ecal_part/1_floorplan.tcl \
	    flow/ecal_part/pins.tcl flow/ecal_part/scan.tcl flow/ecal_part/checks.tcl tools/flow.mk, \
	    $(call settings_of,$(ecal_part_kit_settings) $(ecal_part_floorplan_settings)))

$(ecal_part)/1_floorplan.odb: $(ecal_part)/1_floorplan.key
	$(call pnr_stage,flow/ecal_part/1_floorplan.tcl,$(ecal_part)/logs/1_floorplan.log)

# placement
$(ecal_part)/2_place.key: $(ecal_part)/1_floorplan.odb ecal_part-force
	$(call stage_key,$(ecal_part)/1_floorplan.odb $(ecal_part_sdc) flow/ecal_part/2_place.tcl \
	    flow/ecal_part/scan.tcl flow/ecal_part/checks.tcl tools/flow.mk, \
	    $(call settings_of,$(ecal_part_kit_settings) $(ecal_part_place_settings)))

$(ecal_part)/2_place.odb: $(ecal_part)/2_place.key
	$(call pnr_stage,flow/ecal_part/2_place.tcl,$(ecal_part)/logs/2_place.log)

# clock tree
$(ecal_part)/3_cts.key: $(ecal_part)/2_place.odb ecal_part-force
	$(call stage_key,$(ecal_part)/2_place.odb $(ecal_part_sdc) flow/ecal_part/3_cts.tcl \
	    flow/ecal_part/checks.tcl flow/ecal_part/reports.tcl tools/flow.mk, \
	    $(call settings_of,$(ecal_part_kit_settings) $(ecal_part_place_settings) $(ecal_part_cts_settings)))

$(ecal_part)/3_cts.odb: $(ecal_part)/3_cts.key
	$(call pnr_stage,flow/ecal_part/3_cts.tcl,$(ecal_part)/logs/3_cts.log)

# routing
$(ecal_part)/4_route.key: $(ecal_part)/3_cts.odb ecal_part-force
	$(call stage_key,$(ecal_part)/3_cts.odb $(ecal_part_sdc) flow/ecal_part/4_route.tcl \
	    flow/decap/place.tcl flow/ecal_part/checks.tcl flow/ecal_part/reports.tcl tools/flow.mk, \
	    $(call settings_of,$(ecal_part_kit_settings) $(ecal_part_place_settings) $(ecal_part_cts_settings) \
	    $(ecal_part_route_settings)))

$(ecal_part)/4_route.odb: $(ecal_part)/4_route.key
	$(call pnr_stage,flow/ecal_part/4_route.tcl,$(ecal_part)/logs/4_route.log)

# fill, final checks, netlist and parasitics
$(ecal_part)/5_finish.key: $(ecal_part)/4_route.odb ecal_part-force
	$(call stage_key,$(ecal_part)/4_route.odb $(ecal_part_sdc) flow/ecal_part/5_finish.tcl \
	    flow/ecal_part/checks.tcl flow/ecal_part/reports.tcl tools/flow.mk, \
	    $(call settings_of,$(ecal_part_kit_settings) $(ecal_part_finish_settings)))

$(ecal_part)/5_finish.odb: $(ecal_part)/5_finish.key
	$(call pnr_stage,flow/ecal_part/5_finish.tcl,$(ecal_part)/logs/5_finish.log)

$(ecal_part)/%.def: $(ecal_part)/%.odb ;
$(ecal_part)/5_finish.v: $(ecal_part)/5_finish.odb ;

# layout: the routed DEF merged with the kit's cell layouts, pin shapes also on
# the pin datatype that the level above connects to
$(ecal_part)/5_finish.gds: $(ecal_part)/5_finish.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$< -rd gds=$@ -rd top=$(DESIGN_NAME) -rd lefs="$(TECH_LEF) $(SC_LEF)" \
	    -rd cells=$(CELL_GDS) -rd layers=$(PLATFORM_DIR)/sky130hd.lyt > $(ecal_part)/logs/5_finish_gds.log 2>&1 \
	    || { tail -20 $(ecal_part)/logs/5_finish_gds.log; exit 1; }

.PHONY: ecal_part-synth ecal_part-floorplan ecal_part-place ecal_part-cts ecal_part-route ecal_part-finish ecal_part-gds
ecal_part-synth: $(ecal_part)/synth.v
ecal_part-floorplan: $(ecal_part)/1_floorplan.odb
ecal_part-place: $(ecal_part)/2_place.odb
ecal_part-cts: $(ecal_part)/3_cts.odb
ecal_part-route: $(ecal_part)/4_route.odb
ecal_part-finish: $(ecal_part)/5_finish.odb
ecal_part-gds: $(ecal_part)/5_finish.gds

# views for the level above, from the routed database by default; a placed
# stage (ECAL_PART_VIEW_STAGE=2_place) gives early views on estimated wires
ECAL_PART_VIEW_STAGE ?= 5_finish
ecal_part_views := $(ecal_part)/views
ecal_part_view_spef = $(if $(filter 5_finish,$(ECAL_PART_VIEW_STAGE)),$(ecal_part)/5_finish.$(1).spef)
$(ecal_part)/%: export VIEWS_DIR = $(ecal_part_views)
$(ecal_part)/%: export VIEW_DB = $(ecal_part)/$(ECAL_PART_VIEW_STAGE).odb
$(ecal_part)/%: export VIEW_SDC = $(ecal_part_views)/ecal_part.sdc

$(ecal_part)/5_finish.%.spef: $(ecal_part)/5_finish.odb ;

# the views' constraints leave the drivers out, which would count in every arc
$(ecal_part_views)/ecal_part.sdc: $(ecal_part_sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

ecal_part_view_inputs := $(ecal_part)/$(ECAL_PART_VIEW_STAGE).odb $(ecal_part_views)/ecal_part.sdc \
    $(foreach corner,ss tt ff,$(call ecal_part_view_spef,$(corner)))

$(ecal_part_views)/views.key: $(ecal_part_view_inputs) ecal_part-force
	$(call stage_key,$(ecal_part_view_inputs) flow/ecal_part/views.tcl tools/flow.mk, \
	    $(call settings_of,$(ecal_part_kit_settings)))

$(ecal_part_views)/ecal_part_ss.lib: export VIEW_CORNER = ss
$(ecal_part_views)/ecal_part_ss.lib: export VIEW_LIB_CORNER = ss_100C_1v60
$(ecal_part_views)/ecal_part_ss.lib: export VIEW_LEF = 1
$(ecal_part_views)/ecal_part_ss.lib: export VIEW_SPEF = $(call ecal_part_view_spef,ss)
$(ecal_part_views)/ecal_part_tt.lib: export VIEW_CORNER = tt
$(ecal_part_views)/ecal_part_tt.lib: export VIEW_LIB_CORNER = tt_025C_1v80
$(ecal_part_views)/ecal_part_tt.lib: export VIEW_LEF = 0
$(ecal_part_views)/ecal_part_tt.lib: export VIEW_SPEF = $(call ecal_part_view_spef,tt)
$(ecal_part_views)/ecal_part_ff.lib: export VIEW_CORNER = ff
$(ecal_part_views)/ecal_part_ff.lib: export VIEW_LIB_CORNER = ff_n40C_1v95
$(ecal_part_views)/ecal_part_ff.lib: export VIEW_LEF = 0
$(ecal_part_views)/ecal_part_ff.lib: export VIEW_SPEF = $(call ecal_part_view_spef,ff)

$(ecal_part_views)/ecal_part_%.lib: $(ecal_part_views)/views.key
	$(call pnr_stage,flow/ecal_part/views.tcl,$(ecal_part_views)/logs/$*.log)

$(ecal_part_views)/ecal_part.lef: $(ecal_part_views)/ecal_part_ss.lib ;

.PHONY: ecal_part-views
ecal_part-views: $(ecal_part_views)/ecal_part.lef $(ecal_part_views)/ecal_part_ss.lib \
    $(ecal_part_views)/ecal_part_tt.lib $(ecal_part_views)/ecal_part_ff.lib

# equivalence with the RTL: the synthesized netlist, the placed one and the final
# one in functional mode
$(ecal_part)/equiv_synth.key: $(ecal_part)/synth.v ecal_part-force
	$(call stage_key,$(ecal_part)/synth.v $(ecal_part_rtl) tools/flow.mk,)

$(ecal_part)/equiv_synth.pass: $(ecal_part)/equiv_synth.key
	$(call equiv_rtl,ecal_part,$(ecal_part)/equiv_synth,$(ecal_part_rtl),$(ecal_part)/synth.v,$(ecal_part)/stages)
	@touch $@

$(ecal_part)/equiv_place.key: $(ecal_part)/2_place.odb ecal_part-force
	$(call stage_key,$(ecal_part)/2_place.functional.v $(ecal_part_rtl) tools/flow.mk,)

$(ecal_part)/equiv_place.pass: $(ecal_part)/equiv_place.key
	$(call equiv_rtl,ecal_part,$(ecal_part)/equiv_place,$(ecal_part_rtl),$(ecal_part)/2_place.functional.v,,scan_out,scan_en)
	@touch $@

$(ecal_part)/equiv_finish.key: $(ecal_part)/5_finish.odb ecal_part-force
	$(call stage_key,$(ecal_part)/5_finish.functional.v $(ecal_part_rtl) tools/flow.mk,)

$(ecal_part)/equiv_finish.pass: $(ecal_part)/equiv_finish.key
	$(call equiv_rtl,ecal_part,$(ecal_part)/equiv_finish,$(ecal_part_rtl),$(ecal_part)/5_finish.functional.v,,scan_out,scan_en)
	@touch $@

.PHONY: ecal_part-equiv
ecal_part-equiv: $(ecal_part)/equiv_synth.pass $(ecal_part)/equiv_place.pass $(ecal_part)/equiv_finish.pass

# the partition for hand-off: layout, views, final netlist with its parasitics,
# and its equivalence with the RTL
.PHONY: ecal_part-all ecal_part-signoff
ecal_part-all: $(ecal_part)/5_finish.gds ecal_part-views ecal_part-equiv

# whole sign-off run of the partition, which the core level's run needs first
ecal_part-signoff: ecal_part-all
	$(SIGNOFF) run signoff/ecal_part.toml

# floorplan rules of the placed partition
ecal_part_floorplan_rules := \
    --utilization 52 --utilization-tolerance 2 --max-utilization 70 \
    --pin-corner-keepout 6 \
    --side "east:met3:card_data card_first card_valid" \
    --side "north:met2:top_row_out right_col_out left_col_in" \
    --side "south:met2:row_below_in corner_in" \
    --side "west:met3:eg_* pi0_sum clk rst_n scan_en scan_in scan_out" \
    --aligned row_below_in=top_row_out --aligned corner_in=right_col_out+36 \
    --max-routing-layer met4 --supply-layer met4 \
    --chains 8 --chain-spread 1 --max-enable-fanout 64

ecal_part_lefs := --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# checks of CI, each a target of its own
.PHONY: ci-ecal_part ci-ecal_part-flow ci-ecal_part-early ci-ecal_part-floorplan ci-ecal_part-equiv
ci-ecal_part: ci-ecal_part-flow ci-ecal_part-early ci-ecal_part-floorplan ci-ecal_part-equiv

ci-ecal_part-flow: $(ecal_part)/2_place.odb

ci-ecal_part-early: $(ecal_part)/2_place.def
	$(SIGNOFF) run signoff/ecal_part.toml --early $<

# ECAL_PART_CHECK_ARGS adds or overrides rules, or names another DEF, for a trial by hand
ECAL_PART_CHECK_ARGS ?=
ci-ecal_part-floorplan: $(ecal_part)/2_place.def
	$(PYTHON) flow/check_floorplan.py --def $< $(ecal_part_lefs) --netlist $(ecal_part)/synth.v \
	    $(ecal_part_floorplan_rules) $(ECAL_PART_CHECK_ARGS)

ci-ecal_part-equiv: $(ecal_part)/equiv_synth.pass $(ecal_part)/equiv_place.pass

# bad inputs for the stage checks: each must stop its check with the message it names
$(ecal_part)/cases/%/2_place.odb: export RESULTS_DIR = $(@D)
$(ecal_part)/cases/%/2_place.odb: export REPORTS_DIR = $(@D)
$(ecal_part)/cases/%/2_place.odb: export SDC_FILE = tests/cases/$*.sdc
$(ecal_part)/cases/%/2_place.odb: tests/cases/%.sdc $(ecal_part)/1_floorplan.odb
	@mkdir -p $(@D) && cp $(ecal_part)/1_floorplan.odb $(@D)/
	$(call pnr_stage,flow/ecal_part/2_place.tcl,$(@D)/2_place.log)

.PHONY: ecal_part-bad-cases
ecal_part-bad-cases: $(ecal_part)/2_place.odb
	@mkdir -p $(ecal_part)/cases
	@for case in tests/cases/ecal_part_*.tcl; do \
	    says=$$(sed -n 's/^# says: //p' $$case); \
	    log=$(ecal_part)/cases/$$(basename $$case .tcl).log; \
	    if $(PNR) $$case > $$log 2>&1; then echo "$$case: passed, but must fail"; exit 1; fi; \
	    grep -qE "$$says" $$log || { echo "$$case: failed without '$$says'"; exit 1; }; \
	    echo "$$case: fails as it must ($$says)"; \
	done
	@for case in tests/cases/ecal_part_*.sdc; do \
	    says=$$(sed -n 's/^# says: //p' $$case); \
	    log=$(ecal_part)/cases/$$(basename $$case .sdc).log; \
	    if $(MAKE) --no-print-directory $(ecal_part)/cases/$$(basename $$case .sdc)/2_place.odb > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    grep -qE "$$says" $$log || { echo "$$case: failed without '$$says'"; exit 1; }; \
	    echo "$$case: fails as it must ($$says)"; \
	done
