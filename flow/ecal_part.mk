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

# content key of a stage: sums of its input files and settings, rewritten only when they change
ifndef stage_key
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef
endif

.PHONY: ecal_part-force
ecal_part-force:

# kit
$(ecal_part)/%: export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
$(ecal_part)/%: export TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
$(ecal_part)/%: export SC_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
$(ecal_part)/%: export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
$(ecal_part)/%: export LIB_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(ecal_part)/%: export DONT_USE_CELLS = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
$(ecal_part)/%: export DESIGN_NAME = ecal_part
$(ecal_part)/%: export RESULTS_DIR = $(ecal_part)
$(ecal_part)/%: export REPORTS_DIR = $(ecal_part)/reports
$(ecal_part)/%: export NETLIST = $(ecal_part)/synth.v
$(ecal_part)/%: export SDC_FILE = $(ecal_part_sdc)
ecal_part_kit_settings := PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW DONT_USE_CELLS DESIGN_NAME NETLIST SDC_FILE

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
$(ecal_part)/%: export SCAN_CHAINS = 8
$(ecal_part)/%: export SCAN_IN_PORT = scan_in
$(ecal_part)/%: export SCAN_OUT_PORT = scan_out
$(ecal_part)/%: export SCAN_LANE_HEIGHT = 11
$(ecal_part)/%: export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_2
$(ecal_part)/%: export CASE_PORTS = scan_en
$(ecal_part)/%: export TIE_CELL = sky130_fd_sc_hd__conb_1
$(ecal_part)/%: export TIE_LOW_PORT = sky130_fd_sc_hd__conb_1/LO
$(ecal_part)/%: export TIE_HIGH_PORT = sky130_fd_sc_hd__conb_1/HI
$(ecal_part)/%: export TIE_SEPARATION = 3
ecal_part_place_settings := PLACE_DENSITY SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_LANE_HEIGHT \
    PORT_BUFFER_CELL CASE_PORTS TIE_CELL TIE_LOW_PORT TIE_HIGH_PORT TIE_SEPARATION

settings_of ?= $(foreach name,$(1),$(name)=$($(name)))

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

$(ecal_part)/%.def: $(ecal_part)/%.odb ;

.PHONY: ecal_part-synth ecal_part-floorplan ecal_part-place
ecal_part-synth: $(ecal_part)/synth.v
ecal_part-floorplan: $(ecal_part)/1_floorplan.odb
ecal_part-place: $(ecal_part)/2_place.odb

# views for the level above, from the latest stage by default; the floorplan's
# serve the first planning of the top
ECAL_PART_VIEW_STAGE ?= 2_place
ecal_part_views := $(ecal_part)/views
$(ecal_part)/%: export VIEWS_DIR = $(ecal_part_views)
$(ecal_part)/%: export VIEW_DB = $(ecal_part)/$(ECAL_PART_VIEW_STAGE).odb
$(ecal_part)/%: export VIEW_SDC = $(ecal_part_views)/ecal_part.sdc

# the views' constraints leave the drivers out, which would count in every arc
$(ecal_part_views)/ecal_part.sdc: $(ecal_part_sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ecal_part_views)/views.key: $(ecal_part)/$(ECAL_PART_VIEW_STAGE).odb $(ecal_part_views)/ecal_part.sdc ecal_part-force
	$(call stage_key,$(ecal_part)/$(ECAL_PART_VIEW_STAGE).odb $(ecal_part_views)/ecal_part.sdc \
	    flow/ecal_part/views.tcl tools/flow.mk,$(call settings_of,$(ecal_part_kit_settings)))

$(ecal_part_views)/ecal_part_ss.lib: export VIEW_CORNER = ss
$(ecal_part_views)/ecal_part_ss.lib: export VIEW_LIB_CORNER = ss_100C_1v60
$(ecal_part_views)/ecal_part_ss.lib: export VIEW_LEF = 1
$(ecal_part_views)/ecal_part_tt.lib: export VIEW_CORNER = tt
$(ecal_part_views)/ecal_part_tt.lib: export VIEW_LIB_CORNER = tt_025C_1v80
$(ecal_part_views)/ecal_part_tt.lib: export VIEW_LEF = 0
$(ecal_part_views)/ecal_part_ff.lib: export VIEW_CORNER = ff
$(ecal_part_views)/ecal_part_ff.lib: export VIEW_LIB_CORNER = ff_n40C_1v95
$(ecal_part_views)/ecal_part_ff.lib: export VIEW_LEF = 0

$(ecal_part_views)/ecal_part_%.lib: $(ecal_part_views)/views.key
	$(call pnr_stage,flow/ecal_part/views.tcl,$(ecal_part_views)/logs/$*.log)

$(ecal_part_views)/ecal_part.lef: $(ecal_part_views)/ecal_part_ss.lib ;

.PHONY: ecal_part-views
ecal_part-views: $(ecal_part_views)/ecal_part.lef $(ecal_part_views)/ecal_part_ss.lib \
    $(ecal_part_views)/ecal_part_tt.lib $(ecal_part_views)/ecal_part_ff.lib

# equivalence with the RTL: the synthesized netlist, and the placed one in functional mode
$(ecal_part)/eqcheck_synth.key: $(ecal_part)/synth.v ecal_part-force
	$(call stage_key,$(ecal_part)/synth.v $(ecal_part_rtl) tools/flow.mk,)

$(ecal_part)/eqcheck_synth.pass: $(ecal_part)/eqcheck_synth.key
	$(call eqcheck_rtl,ecal_part,$(ecal_part)/eqcheck_synth,$(ecal_part_rtl),$(ecal_part)/synth.v,$(ecal_part)/stages)
	@touch $@

$(ecal_part)/eqcheck_place.key: $(ecal_part)/2_place.odb ecal_part-force
	$(call stage_key,$(ecal_part)/2_place.functional.v $(ecal_part_rtl) tools/flow.mk,)

$(ecal_part)/eqcheck_place.pass: $(ecal_part)/eqcheck_place.key
	$(call eqcheck_rtl,ecal_part,$(ecal_part)/eqcheck_place,$(ecal_part_rtl),$(ecal_part)/2_place.functional.v,,scan_out,scan_en)
	@touch $@

.PHONY: ecal_part-eqcheck
ecal_part-eqcheck: $(ecal_part)/eqcheck_synth.pass $(ecal_part)/eqcheck_place.pass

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
.PHONY: ci-ecal_part ci-ecal_part-flow ci-ecal_part-early ci-ecal_part-floorplan ci-ecal_part-eqcheck
ci-ecal_part: ci-ecal_part-flow ci-ecal_part-early ci-ecal_part-floorplan ci-ecal_part-eqcheck

ci-ecal_part-flow: $(ecal_part)/2_place.odb

ci-ecal_part-early: $(ecal_part)/2_place.def
	$(SIGNOFF) run signoff/ecal_part.toml --early $<

# ECAL_PART_CHECK_ARGS adds or overrides rules, or names another DEF, for a trial by hand
ECAL_PART_CHECK_ARGS ?=
ci-ecal_part-floorplan: $(ecal_part)/2_place.def
	$(PYTHON) flow/check_floorplan.py --def $< $(ecal_part_lefs) --netlist $(ecal_part)/synth.v \
	    $(ecal_part_floorplan_rules) $(ECAL_PART_CHECK_ARGS)

ci-ecal_part-eqcheck: $(ecal_part)/eqcheck_synth.pass $(ecal_part)/eqcheck_place.pass
