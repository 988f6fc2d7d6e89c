# core level calo_core: synthesis, floorplan, placement and the checks of CI

ifndef PNR
include tools/flow.mk
endif

SIGNOFF ?= signoff
PYTHON ?= python3

calo_core := build/calo_core
calo_core_views := $(calo_core)/views
calo_core_sdc := constraints/calo_core.func.sdc
calo_core_json := design.json

# the sources of this level, as the design description lists them, without the partition's
calo_core_rtl := $(filter-out rtl/ecal_part/%,$(wildcard $(if $(wildcard $(calo_core_json)),$(shell $(PYTHON) -c \
    "import json; print(' '.join(json.load(open('$(calo_core_json)'))['files']))"),rtl/lib/*.sv rtl/calo_core/*.sv)))

# content key of a stage: sums of its input files and settings, rewritten only when they change
ifndef stage_key
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef
settings_of = $(foreach name,$(1),$(name)=$($(name)))
endif

.PHONY: calo_core-force
calo_core-force:

# SRAM views for the run
# The macro's Liberty puts a 0.04 ns slew limit on its address and mask pins that no
# cell meets; the run's copy drops it and the constraints bound those pins instead.
# Its LEF has no antenna figures, so the run's copy gives each input a gate area
# that the router's antenna repair can work from.
calo_core_sram := sky130_sram_1kbyte_1rw1r_32x256_8
calo_core_sram_kit := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
calo_core_sram_lib := $(calo_core_views)/$(calo_core_sram)_TT_1p8V_25C.lib
calo_core_sram_lef := $(calo_core_views)/$(calo_core_sram).lef

$(calo_core_sram_lib): $(calo_core_sram_kit)/lib/$(calo_core_sram)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(calo_core_sram_lef): $(calo_core_sram_kit)/lef/$(calo_core_sram).lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin = 1} /^ *OBS/{pin = 0} {print} pin && /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

# partition views
# The partition is a black box at this level: its abstract and slow Liberty where
# they are built, else an empty module of its RTL's ports for an early run. The
# partition's flow rewrites its views and layout in place, so those that are there
# are taken as they are and only missing ones are made; the stage keys follow their
# content.
calo_core_missing = $(filter-out $(wildcard $(1)),$(1))
calo_core_part_view_lef := build/ecal_part/views/ecal_part.lef
calo_core_part_lef := $(calo_core_views)/ecal_part.lef
calo_core_part_lib := build/ecal_part/views/ecal_part_ss.lib
calo_core_part_corners := $(foreach corner,tt ff,build/ecal_part/views/ecal_part_$(corner).lib)
# The abstract gives each input's gate area on the layer where the partition
# reaches the gate, and the layout tool's antenna check then takes the top's wires
# on lower layers as free of gates, where the sign-off check does not. The run's
# copy gives the area on every layer as well, so that repair covers those wires.
$(calo_core_part_lef): $(call calo_core_missing,$(calo_core_part_view_lef)) calo_core-force
	@mkdir -p $(@D)
	@awk '{print} /^ *ANTENNAGATEAREA .* LAYER / {sub(/ LAYER [^ ]+ ;/, " ;"); print}' $(calo_core_part_view_lef) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: the partition's abstract changed"; fi

ifdef ecal_part_views
calo_core_part_views := $(calo_core_part_lef) $(calo_core_part_lib)
calo_core_part_signoff_views := $(calo_core_part_views) $(calo_core_part_corners)
else ifeq ($(words $(wildcard $(calo_core_part_view_lef) $(calo_core_part_lib))),2)
calo_core_part_views := $(calo_core_part_lef) $(calo_core_part_lib)
calo_core_part_signoff_views := $(calo_core_part_views) $(wildcard $(calo_core_part_corners))
else
calo_core_part_views :=
calo_core_part_signoff_views :=
endif
ifeq ($(words $(calo_core_part_views)),2)
calo_core_part_options := -lib $(calo_core_part_lib) -lef $(calo_core_part_lef)
calo_core_part_rtl :=
else
calo_core_part_options := -blackbox ecal_part
calo_core_part_rtl := rtl/ecal_part/ecal_part.sv
endif

# kit
$(calo_core)/%: export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
$(calo_core)/%: export TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
$(calo_core)/%: export SC_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
$(calo_core)/%: export LIB_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(calo_core)/%: export LIB_FAST = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
$(calo_core)/%: export DONT_USE_CELLS = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
$(calo_core)/%: export DESIGN_NAME = calo_core
$(calo_core)/%: export RESULTS_DIR = $(calo_core)
$(calo_core)/%: export REPORTS_DIR = $(calo_core)/reports
$(calo_core)/%: export NETLIST = $(calo_core)/synth.v
$(calo_core)/%: export SDC_FILE = $(calo_core_sdc)
$(calo_core)/%: export SRAM_MASTER = $(calo_core_sram)
$(calo_core)/%: export SRAM_LEF = $(calo_core_sram_lef)
$(calo_core)/%: export SRAM_LIB = $(calo_core_sram_lib)
$(calo_core)/%: export PART_MASTER = ecal_part
$(calo_core)/%: export PART_LEF = $(calo_core_part_lef)
$(calo_core)/%: export PART_LIB = $(calo_core_part_lib)
$(calo_core)/%: export PART_LIB_FAST = build/ecal_part/views/ecal_part_ff.lib
calo_core_kit_settings := PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW LIB_FAST DONT_USE_CELLS DESIGN_NAME NETLIST SDC_FILE \
    SRAM_MASTER SRAM_LEF SRAM_LIB PART_MASTER PART_LEF PART_LIB PART_LIB_FAST

# floorplan
# The receiver's corner (1190 um) is fixed by the chip; the die is twice as wide and
# as tall as the partition column with its edge margins. The partitions' east edges
# stand 30 um inside the corner for the straight card wires of partitions 2 and 3,
# and the 40 um channels take the neighbor wires and their repeaters. The 30 um
# margins at the north and south edges leave rows with taps for the board
# neighbors' port buffers below the partitions' halos; at 20 um no row was left
# there. Each ECAL table stands 205 um west of its partition, where its port 1
# address pins face the partition's candidate outputs. The channel carries the
# partitions' outputs and the lookups to the control strip (at 40 um it
# overflowed at global route), and its rows hold the decap that serves the
# partition within 150 um and, beyond that, the table; the width is the reach
# of 150 um and a 50 um ring of the table side by side, beside the halo.
# The tables' read registers keep their half cycle, since they move with their
# data pins, and only the full-cycle paths from the partitions' outputs to the
# address pins and from the read registers to the strip change length. The 80 um bands hold port 0 of tables 0 and 3, the
# 95 um read gaps the read registers of both tables that face them, and the strip
# around the middle takes what is left. The HCAL tables leave 200 um at the east edge
# for the HCAL clustering between them and the HCAL pins. The registers that take
# each read port stand in a 30 um region along the edge with its data pins, about
# ten rows, which holds a port's 32 registers several times over. The card pins of
# partitions 0 and 1 stay in the corridor west of the HCAL tables: spread over the
# whole south notch edge, their wires overflowed the band above the HCAL tables.
$(calo_core)/%: export PLACE_SITE = unithd
$(calo_core)/%: export RECEIVER_X = 1190
$(calo_core)/%: export PART_NOTCH_MARGIN = 30
$(calo_core)/%: export PART_CHANNEL = 40
$(calo_core)/%: export PART_EDGE_MARGIN = 30
$(calo_core)/%: export SRAM_PART_CHANNEL = 205
$(calo_core)/%: export SRAM_BAND = 80
$(calo_core)/%: export SRAM_READ_GAP = 95
$(calo_core)/%: export HCAL_STRIP = 200
$(calo_core)/%: export CORE_MARGIN = 5.52
$(calo_core)/%: export MACRO_HALO = 5
$(calo_core)/%: export CHANNEL_MOUTH = 40
$(calo_core)/%: export READ_REGISTER_DEPTH = 30
$(calo_core)/%: export MIN_ROUTING_LAYER = met1
$(calo_core)/%: export MAX_ROUTING_LAYER = met5
$(calo_core)/%: export MIN_CLOCK_ROUTING_LAYER = met3
$(calo_core)/%: export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
$(calo_core)/%: export TAP_DISTANCE = 14
$(calo_core)/%: export PIN_LAYER_HORIZONTAL = met3
$(calo_core)/%: export PIN_LAYER_VERTICAL = met2
$(calo_core)/%: export PIN_LAYER_VERTICAL_UPPER = met4
$(calo_core)/%: export CARD_PIN_SPREAD = corridor
$(calo_core)/%: export CARD_CORRIDOR_START = 30
$(calo_core)/%: export PDN_STRAP_CLEARANCE = 1.0
$(calo_core)/%: export PIN_CORNER_KEEPOUT = 6
$(calo_core)/%: export PIN_LENGTH = 1.0
$(calo_core)/%: export PDN_RAIL_WIDTH = 0.48
$(calo_core)/%: export PDN_STRAP_WIDTH = 1.6
$(calo_core)/%: export PDN_MET4_PITCH = 27.14
$(calo_core)/%: export PDN_MET4_OFFSET = 13.57
$(calo_core)/%: export PDN_MET5_PITCH = 27.2
$(calo_core)/%: export PDN_MET5_OFFSET = 13.6
# Over the tables the met5 straps are 3.2 um wide, which holds two via4 cuts on
# each table pin with their enclosure, so that each crossing carries twice the
# current of a single cut at 100 C (plan, Power grid).
$(calo_core)/%: export PDN_TABLE_STRAP_WIDTH = 3.2
$(calo_core)/%: export PDN_TABLE_VIA_CUTS = 2
$(calo_core)/%: export SCAN_ENABLE_PORT = scan_en
calo_core_floorplan_settings := PLACE_SITE RECEIVER_X PART_NOTCH_MARGIN PART_CHANNEL PART_EDGE_MARGIN \
    SRAM_PART_CHANNEL SRAM_BAND SRAM_READ_GAP HCAL_STRIP CORE_MARGIN MACRO_HALO CHANNEL_MOUTH READ_REGISTER_DEPTH MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER TAP_CELL_NAME TAP_DISTANCE PIN_LAYER_HORIZONTAL \
    PIN_LAYER_VERTICAL PIN_LAYER_VERTICAL_UPPER CARD_PIN_SPREAD CARD_CORRIDOR_START PDN_STRAP_CLEARANCE PIN_CORNER_KEEPOUT PIN_LENGTH PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_MET4_PITCH \
    PDN_MET4_OFFSET PDN_MET5_PITCH PDN_MET5_OFFSET PDN_TABLE_STRAP_WIDTH PDN_TABLE_VIA_CUTS SCAN_ENABLE_PORT

# placement
# The placement range is built with CORE_PLACE_DENSITY, since a PLACE_DENSITY
# on the command line would reach the partition's stages as well.
CORE_PLACE_DENSITY ?= 0.55
$(calo_core)/%: export PLACE_DENSITY = $(CORE_PLACE_DENSITY)
$(calo_core)/%: export GPL_KEEP_OVERFLOW = 0
$(calo_core)/%: export TAGS_INSTANCE = u_tags
$(calo_core)/%: export TAGS_REGION_SIZE = 60
$(calo_core)/%: export STRIP_MOUTH_SHARE = 0.5
$(calo_core)/%: export REQUEST_REGION_TABLES = u_hcal_table0 u_ecal_table0 u_ecal_table3
$(calo_core)/%: export REQUEST_REGION_DEPTH = 60
$(calo_core)/%: export SCAN_CHAINS = 8
$(calo_core)/%: export SCAN_IN_PORT = scan_in
$(calo_core)/%: export SCAN_OUT_PORT = scan_out
$(calo_core)/%: export SCAN_LANE_HEIGHT = 30
$(calo_core)/%: export SCAN_LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
# the chain that the AXI registers head, as the constraints give its input's clock
$(calo_core)/%: export SCAN_HEAD_CHAINS = 6
$(calo_core)/%: export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_2
# The card inputs of partitions 2 and 3 cross only the 30 um east margin, and the
# south neighbor inputs only the 32 um edge margin, to the partition's pins; a
# buffer there left their early budget of -0.1 ns 0.006 and 0.021 ns (run 802).
# The card inputs keep 2 ns of their late budget and take a delay cell, about
# 0.2 ns more at ss. The neighbor inputs keep 0.56 ns, which that delay cell took
# down to 0.08; the shortest clock delay cell takes them to about 0.4 ns and
# lifts their early margin by about 0.05 ns at ff, which partition 0's lead needed
# (runs 907 and 910).
$(calo_core)/%: export PORT_DELAY_CELLS = card_data_p2* sky130_fd_sc_hd__dlygate4sd1_1 \
    card_data_p3* sky130_fd_sc_hd__dlygate4sd1_1 nbr_south_data* sky130_fd_sc_hd__clkdlybuf4s15_1
$(calo_core)/%: export CASE_PORTS = scan_en scan_mode
$(calo_core)/%: export TIE_CELL = sky130_fd_sc_hd__conb_1
$(calo_core)/%: export TIE_LOW_PORT = sky130_fd_sc_hd__conb_1/LO
$(calo_core)/%: export TIE_HIGH_PORT = sky130_fd_sc_hd__conb_1/HI
$(calo_core)/%: export TIE_SEPARATION = 3
# The kit's and2_0 stops its implant short of the cell edge, which breaks npc.2
# beside most neighbors, and conb_1 breaks it beside some; both keep a site clear
# on each side in every legalization.
$(calo_core)/%: export PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
# Extraction read up to 1.44 times the estimated load of a net, so repair holds
# each partition output to 70% of its load in the partition's constraints.
$(calo_core)/%: export PART_LOAD_SDC = constraints/ecal_part.func.sdc
$(calo_core)/%: export PART_LOAD_SHARE = 0.7
# Nets longer than the spacing, and every partition output, are repeated by a
# fixed cell before repair, and kept as placed. buf_12 reaches 1182 um within
# the slew limit less the route's margin (make long-nets); buf_16 reaches
# only 4% further at a third more area per mm, and buf_8 is a quarter slower per
# mm. The spacing leaves 15% of the reach for detours around the blocks and for
# legalization. Nets of more loads are left to repair at the same wire length.
# A partition output whose loads all lie within 100 um, across a channel or to
# a port buffer at the edge, keeps its direct wire: that is about 0.02 pF, within
# its share of the smallest output load of the partition's constraints, and a
# repeater for each of these crowded the channels past their tracks.
LONG_NET_CELL := sky130_fd_sc_hd__buf_12
LONG_NET_SPACING := 1000
LONG_NET_SLEW_MARGIN := 25
LONG_NET_MAX_LOADS := 16
LONG_NET_DIRECT_SPAN := 100
$(calo_core)/%: export LONG_NET_CELL := $(LONG_NET_CELL)
$(calo_core)/%: export LONG_NET_SPACING := $(LONG_NET_SPACING)
$(calo_core)/%: export LONG_NET_MAX_LOADS := $(LONG_NET_MAX_LOADS)
$(calo_core)/%: export LONG_NET_DIRECT_SPAN := $(LONG_NET_DIRECT_SPAN)
calo_core_place_settings := PLACE_DENSITY GPL_KEEP_OVERFLOW TAGS_INSTANCE TAGS_REGION_SIZE STRIP_MOUTH_SHARE REQUEST_REGION_TABLES REQUEST_REGION_DEPTH SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_LANE_HEIGHT SCAN_LOCKUP_CELL SCAN_HEAD_CHAINS \
    PORT_BUFFER_CELL PORT_DELAY_CELLS CASE_PORTS TIE_CELL TIE_LOW_PORT TIE_HIGH_PORT TIE_SEPARATION PADDED_CELLS PART_LOAD_SHARE \
    LONG_NET_CELL LONG_NET_SPACING LONG_NET_MAX_LOADS LONG_NET_DIRECT_SPAN

# clock tree and repair
# The trunks and branches stand in the plan's stage table; the tree builder builds
# the leaf trees below the branch ends within its skew bound. Each branch end is
# trimmed once on global routes by a cell of the list, or with the cells in front
# of it by the pad list, and each partition's pin is aimed its lead ahead of the
# core registers' mean, the lead that its port budgets need. The routed stage
# trims the partitions' ends again on the extracted layout. The trim keeps the
# slew within 0.70 ns at ss.
$(calo_core)/%: export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
$(calo_core)/%: export CTS_ROOT_BUF = sky130_fd_sc_hd__clkbuf_16
$(calo_core)/%: export CTS_END_CELL = sky130_fd_sc_hd__buf_16
$(calo_core)/%: export CTS_MAX_SKEW = 0.2
$(calo_core)/%: export CLOCK_PLAN = flow/calo_core/clock_plan.csv
$(calo_core)/%: export CLOCK_TRIM_CELLS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 \
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
$(calo_core)/%: export CLOCK_TRIM_PAD_CELLS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_1 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_1 \
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2 \
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
$(calo_core)/%: export CLOCK_TRIM_SLEW = 0.70
$(calo_core)/%: export PARTITION_LEADS = u_part0 0.12 u_part1 0.12 u_part2 0.12 u_part3 0.12
# The branches whose registers take partition outputs are aimed this far ahead of
# the mean, so that the skew across the partitions' edges, the lead and their
# lateness, stays within 0.25 ns when extraction moves the pins (runs 903 to 910).
$(calo_core)/%: export CLOCK_AHEAD = clk_branch_ecal0_port1 0.04 clk_branch_ecal1_port1 0.04 clk_branch_ecal2_port1 0.04 \
    clk_branch_ecal3_port1 0.04 clk_branch_strip_east 0.04 clk_branch_sorter 0.04
$(calo_core)/%: export SETUP_SLACK_MARGIN = 0.05
# The tree stage's setup repair keeps a tenth of the period in hand. At the
# later stages' 0.05 ns it met its aim by sizing alone when the first miss was
# small, left the ripple adders of the HCAL pair sums and the sorter's hadron
# counts as synthesis mapped them, and the route stage's sizing then took the
# adders down to the slack of the worst path, 0.60 ns at sign-off (run 1021).
$(calo_core)/%: export TREE_SETUP_MARGIN = 1.25
$(calo_core)/%: export HOLD_SLACK_MARGIN = 0.10
# routing
# Global routing cuts a share of the lower layers' tracks for pin access and
# leaves the upper ones whole; the stage stops on any overflow that is left.
# At placement densities of 0.50 to 0.60 every gcell edge that overflowed or was
# full after the repairs lay one track short on met1 or met2, with free tracks
# beneath the cut, at the mouths of the strip and of the channel between
# partitions 1 and 2, which the long nets from the strip cross, while met3 to
# met5 stayed under a quarter used. With a cut of a tenth on met1 the 0.60
# layout still left two edges over, so global routing takes every layer
# whole; the detailed router finishes without violations. A cut of 0.2 and
# 0.1 routed all three globally only with the repeated nets across the mouths held
# to met3 to met5, which took the detailed router many times its effort and
# pushed a clock branch beside the channel's mouth onto met1 (run 1009).
$(calo_core)/%: export ROUTING_LAYER_ADJUSTMENTS = met1 0 met2 0 met3 0 met4 0 met5 0
$(calo_core)/%: export MAX_GLOBAL_OVERFLOW = 0
# Extraction read up to 0.79 ns where global routes gave a net under the 0.75 ns
# limit (run 902), 0.751 ns after a margin of a tenth (run 906) and 0.82 ns after
# 15% (run 910), so repair on global routes keeps a quarter of the limit in hand.
$(calo_core)/%: export ROUTE_SLEW_MARGIN = 25
$(calo_core)/%: export DIODE_CELL = sky130_fd_sc_hd__diode_2
$(calo_core)/%: export ANTENNA_RATIO_MARGIN = 30
# A wire over a table to one of its pins finds no rows for a diode; a buffer
# beside the pin ends it at a gate of 1.485 um2, nine times that of buf_2.
$(calo_core)/%: export ANTENNA_BUFFER_CELL = sky130_fd_sc_hd__buf_16
$(calo_core)/%: export ROUTE_THREADS = 8
$(calo_core)/%: export STAGE_THREADS = $(THREADS)
$(calo_core)/%: export RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
$(calo_core)/%: export RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
$(calo_core)/%: export RCX_RULES_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
$(calo_core)/%: export LAYOUT_SETTINGS = tools/layout_settings.tcl
# Decoupling fills the empty rows before detailed routing. Every 50 um tile keeps
# 10% of its free sites as plain fill, and the channels half of theirs, for
# repeaters and buffers of later changes.
$(calo_core)/%: export DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
$(calo_core)/%: export DECAP_RADIUS = 30
$(calo_core)/%: export DECAP_TILE = 50
$(calo_core)/%: export DECAP_RESERVE = 0.10
$(calo_core)/%: export DECAP_CHANNEL_RESERVE = 0.5
$(calo_core)/%: export DECAP_RESERVE_MIN_SITES = 10
$(calo_core)/%: export HCAL_MACRO = u_hcal_table0.u_macro
calo_core_route_settings := ROUTING_LAYER_ADJUSTMENTS MAX_GLOBAL_OVERFLOW ROUTE_SLEW_MARGIN DIODE_CELL ANTENNA_RATIO_MARGIN ANTENNA_BUFFER_CELL \
    DECAP_CELLS DECAP_RADIUS DECAP_TILE DECAP_RESERVE DECAP_CHANNEL_RESERVE DECAP_RESERVE_MIN_SITES HCAL_MACRO \
    CLOCK_TRIM_CELLS CLOCK_TRIM_PAD_CELLS CLOCK_TRIM_SLEW PARTITION_LEADS CLOCK_AHEAD \
    RCX_RULES_SLOW RCX_RULES_FAST RCX_RULES_TYPICAL LAYOUT_SETTINGS

# repair on the routed layout
# The routed stage repairs on the flow's extraction. On nets of 300 to 600 um the
# sign-off extraction read slews up to 1/0.852 times the flow's in one net of a
# hundred (run 1000), and up to 1.19 times on a scan enable net of the strip
# (run 1019), so the stage's slew limit is 0.62 ns, 0.75 ns over 1.21. The core
# ends whose registers take partition outputs, then the partitions' ends, are
# trimmed until each lands within 0.03 ns of its aim; the two extractions
# put the partitions' registers within 0.01 to 0.023 ns of each other. A round of repair that leaves a partition budget under 0.10 ns, or costs
# setup, is taken back.
$(calo_core)/%: export ROUTED_REPAIR = tools/routed_repair.tcl
$(calo_core)/%: export BUDGET_TABLE = $(calo_core)/partition_budgets.txt
$(calo_core)/%: export ROUTED_MAX_SLEW = 0.62
# The repair rounds mend slew a tenth under that limit (percent). Aimed at the
# limit itself, the buffers of a round came out of their routes 0.02 ns over it,
# and at 0.50 four data pins stayed at 0.65 to 0.68 ns (run 1021).
$(calo_core)/%: export ROUTED_SLEW_MARGIN = 10
$(calo_core)/%: export ROUTED_HOLD_MARGIN = 0.05
$(calo_core)/%: export ROUTED_REPAIR_ROUNDS = 4
$(calo_core)/%: export ROUTED_TRIM_ROUNDS = 4
$(calo_core)/%: export ROUTED_LEAD_TOLERANCE = 0.03
$(calo_core)/%: export ROUTED_BUDGET_FLOOR = 0.10
# Hold cells stand by the pins that need them. A delay cell that drives a net
# longer than a weak buffer's reach within the slew limit hands its delay to a
# cell of its kind by the loads and becomes a buffer.
$(calo_core)/%: export DELAY_CELL_PATTERN = dlygate|dlymetal|clkdlybuf4s
$(calo_core)/%: export DELAY_NET_LENGTH = 300
$(calo_core)/%: export DELAY_NET_DRIVER = sky130_fd_sc_hd__buf_4
calo_core_repair_settings := ROUTED_REPAIR BUDGET_TABLE ROUTED_MAX_SLEW ROUTED_SLEW_MARGIN ROUTED_HOLD_MARGIN ROUTED_REPAIR_ROUNDS \
    ROUTED_TRIM_ROUNDS ROUTED_LEAD_TOLERANCE ROUTED_BUDGET_FLOOR DELAY_CELL_PATTERN DELAY_NET_LENGTH DELAY_NET_DRIVER

# finish
$(calo_core)/%: export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
    sky130_fd_sc_hd__fill_8
calo_core_finish_settings := FILL_CELLS DECAP_CELLS
calo_core_cell_gds := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
calo_core_sram_gds := $(calo_core_sram_kit)/gds/$(calo_core_sram).gds
calo_core_part_gds := build/ecal_part/5_finish.gds

calo_core_cts_settings := PART_LOAD_SHARE CASE_PORTS CTS_BUF_LIST CTS_ROOT_BUF CTS_END_CELL CTS_MAX_SKEW CLOCK_PLAN \
    SETUP_SLACK_MARGIN TREE_SETUP_MARGIN HOLD_SLACK_MARGIN LAYOUT_SETTINGS

calo_core_fp_scripts := flow/calo_core/1_floorplan.tcl flow/calo_core/pins.tcl flow/calo_core/scan.tcl \
    flow/calo_core/checks.tcl
calo_core_place_scripts := flow/calo_core/2_place.tcl flow/calo_core/scan.tcl flow/calo_core/checks.tcl \
    flow/calo_core/reports.tcl flow/calo_core/loads.tcl flow/calo_core/long_nets.tcl constraints/ecal_part.func.sdc
calo_core_cts_scripts := flow/calo_core/3_cts.tcl flow/calo_core/clocks.tcl flow/calo_core/clock_plan.tcl \
    flow/calo_core/clock_plan.csv flow/calo_core/checks.tcl \
    flow/calo_core/reports.tcl flow/calo_core/loads.tcl constraints/ecal_part.func.sdc tools/layout_settings.tcl
calo_core_route_scripts := flow/calo_core/4_route.tcl flow/calo_core/long_nets.tcl flow/decap/place.tcl $(calo_core_cts_scripts)
calo_core_repair_scripts := flow/calo_core/4_repair.tcl flow/calo_core/routed.tcl tools/routed_repair.tcl $(calo_core_cts_scripts)

# synthesis
$(calo_core)/synth.key: $(calo_core_sram_lib) $(calo_core_sram_lef) $(calo_core_part_lef) \
    $(call calo_core_missing,$(calo_core_part_lib)) calo_core-force
	$(call stage_key,$(calo_core_rtl) $(calo_core_part_rtl) $(calo_core_sdc) $(calo_core_sram_lib) \
	    $(calo_core_sram_lef) $(calo_core_part_views) tools/synth.tcl tools/flow.mk,$(calo_core_part_options))

$(calo_core)/synth.v: $(calo_core)/synth.key
	$(call synthesize,calo_core,$(calo_core_sdc),$(calo_core),$(calo_core_rtl) $(calo_core_part_rtl), \
	    $(calo_core_part_options) -lib $(calo_core_sram_lib) -lef $(calo_core_sram_lef))

# floorplan
$(calo_core)/1_floorplan.key: $(calo_core)/synth.v calo_core-force
	$(call stage_key,$(calo_core)/synth.v $(calo_core_sdc) $(calo_core_fp_scripts) $(calo_core_sram_lib) \
	    $(calo_core_sram_lef) $(calo_core_part_views) tools/flow.mk, \
	    $(call settings_of,$(calo_core_kit_settings) $(calo_core_floorplan_settings)))

$(calo_core)/1_floorplan.odb: $(calo_core)/1_floorplan.key
	$(call pnr_stage,flow/calo_core/1_floorplan.tcl,$(calo_core)/logs/1_floorplan.log)

# placement
$(calo_core)/2_place.key: $(calo_core)/1_floorplan.odb calo_core-force
	$(call stage_key,$(calo_core)/1_floorplan.odb $(calo_core_sdc) $(calo_core_place_scripts) \
	    $(calo_core_part_views) tools/flow.mk, \
	    $(call settings_of,$(calo_core_kit_settings) $(calo_core_place_settings)))

$(calo_core)/2_place.odb: $(calo_core)/2_place.key
	$(call pnr_stage,flow/calo_core/2_place.tcl,$(calo_core)/logs/2_place.log)

# clock tree
$(calo_core)/3_cts.key: $(calo_core)/2_place.odb $(call calo_core_missing,$(calo_core_part_signoff_views)) calo_core-force
	$(call stage_key,$(calo_core)/2_place.odb $(calo_core_sdc) $(calo_core_cts_scripts) \
	    $(calo_core_part_signoff_views) tools/flow.mk, \
	    $(call settings_of,$(calo_core_kit_settings) $(calo_core_place_settings) $(calo_core_cts_settings)) $(CTS_ARGS))

$(calo_core)/3_cts.odb: $(calo_core)/3_cts.key
	$(call pnr_stage,flow/calo_core/3_cts.tcl,$(calo_core)/logs/3_cts.log)

# routing
$(calo_core)/4_route.key: $(calo_core)/3_cts.odb calo_core-force
	$(call stage_key,$(calo_core)/3_cts.odb $(calo_core_sdc) $(calo_core_route_scripts) \
	    $(calo_core_part_signoff_views) tools/flow.mk, \
	    $(call settings_of,$(calo_core_kit_settings) $(calo_core_place_settings) $(calo_core_cts_settings) \
	    $(calo_core_route_settings)))

$(calo_core)/4_route.odb: $(calo_core)/4_route.key
	$(call pnr_stage,flow/calo_core/4_route.tcl,$(calo_core)/logs/4_route.log)

# repair and partition trim on the routed layout's extraction
$(calo_core)/partition_budgets.txt: constraints/ecal_part.func.sdc $(calo_core_part_lef) flow/calo_core/budget_table.py \
    signoff/checks/port_budgets.py
	$(PYTHON) flow/calo_core/budget_table.py --sdc constraints/ecal_part.func.sdc --lef $(calo_core_part_lef) --out $@

$(calo_core)/4_repair.key: $(calo_core)/4_route.odb $(calo_core)/partition_budgets.txt calo_core-force
	$(call stage_key,$(calo_core)/4_route.odb $(calo_core)/partition_budgets.txt $(calo_core_sdc) $(calo_core_repair_scripts) \
	    $(calo_core_part_signoff_views) tools/flow.mk, \
	    $(call settings_of,$(calo_core_kit_settings) $(calo_core_place_settings) $(calo_core_cts_settings) \
	    $(calo_core_route_settings) $(calo_core_repair_settings)))

$(calo_core)/4_repair.odb: $(calo_core)/4_repair.key
	$(call pnr_stage,flow/calo_core/4_repair.tcl,$(calo_core)/logs/4_repair.log)

# fill, final checks, netlist and parasitics
$(calo_core)/5_finish.key: $(calo_core)/4_repair.odb calo_core-force
	$(call stage_key,$(calo_core)/4_repair.odb $(calo_core_sdc) flow/calo_core/5_finish.tcl $(calo_core_cts_scripts) \
	    $(calo_core_part_signoff_views) tools/flow.mk, \
	    $(call settings_of,$(calo_core_kit_settings) $(calo_core_route_settings) $(calo_core_repair_settings) \
	    $(calo_core_finish_settings)))

$(calo_core)/5_finish.odb: $(calo_core)/5_finish.key
	$(call pnr_stage,flow/calo_core/5_finish.tcl,$(calo_core)/logs/5_finish.log)

$(calo_core)/5_finish.v: $(calo_core)/5_finish.odb ;

# layout: the routed DEF with the kit's cells, the tables and the partition's own
# layout, pin shapes also on the datatype that wires connect to
$(calo_core)/5_finish.gds.key: $(calo_core)/5_finish.odb $(call calo_core_missing,$(calo_core_part_gds)) calo_core-force
	$(call stage_key,$(calo_core)/5_finish.def flow/calo_core/gds.py $(calo_core_sram_lef) $(calo_core_part_lef) \
	    $(calo_core_cell_gds) $(calo_core_sram_gds) $(calo_core_part_gds),)

$(calo_core)/5_finish.gds: $(calo_core)/5_finish.gds.key
	klayout -zz -r flow/calo_core/gds.py -rd def=$(calo_core)/5_finish.def -rd gds=$@ -rd top=calo_core \
	    -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(calo_core_sram_lef) $(calo_core_part_lef)" \
	    -rd cells=$(calo_core_cell_gds) -rd macros=$(calo_core_sram_gds) -rd blocks=ecal_part=$(calo_core_part_gds) \
	    -rd layers=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(calo_core)/logs/5_finish_gds.log 2>&1 \
	    || { tail -20 $(calo_core)/logs/5_finish_gds.log; exit 1; }

# congestion of the global route over the placed layout, kept when routing stops on overflow too
.PHONY: calo_core-congestion
calo_core-congestion:
	-$(MAKE) $(calo_core)/4_route.odb
	klayout -zz -r flow/calo_core/congestion.py -rd def=$(calo_core)/3_cts.def \
	    -rd report=$(calo_core)/reports/4_route_congestion.rpt -rd png=$(calo_core)/reports/4_route_congestion.png \
	    -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(calo_core_sram_lef) $(calo_core_part_lef)"

$(calo_core)/%.def: $(calo_core)/%.odb ;

# free tracks by layer where the strip and the channel between partitions 1 and 2
# open, on the routed layout, with the nets that cross there
MOUTHS_DEF ?= $(calo_core)/4_route.def
MOUTHS_REPORT ?= $(calo_core)/reports/4_route_mouths.txt
.PHONY: calo_core-mouths
calo_core-mouths:
	@mkdir -p $(dir $(MOUTHS_REPORT))
	@rm -f $(MOUTHS_REPORT)
	klayout -zz -r flow/calo_core/mouths.py -rd def=$(MOUTHS_DEF) -rd report=$(MOUTHS_REPORT) \
	    -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(calo_core_sram_lef) $(calo_core_part_lef)"
	@test -s $(MOUTHS_REPORT) || { echo "$(MOUTHS_REPORT): no report"; exit 1; }

.PHONY: calo_core-synth calo_core-floorplan calo_core-place calo_core-cts calo_core-route calo_core-repair calo_core-finish \
    calo_core-gds
calo_core-route: $(calo_core)/4_route.odb
calo_core-repair: $(calo_core)/4_repair.odb
calo_core-finish: $(calo_core)/5_finish.odb
calo_core-gds: $(calo_core)/5_finish.gds
calo_core-synth: $(calo_core)/synth.v
calo_core-floorplan: $(calo_core)/1_floorplan.odb
calo_core-place: $(calo_core)/2_place.odb
calo_core-cts: $(calo_core)/3_cts.odb

# floorplan rules of the placed core level: the specification's outline, column,
# channels, tables and pin edges, and the scan chains, of equal length with a lockup
# latch wherever a chain changes clock
calo_core_floorplan_rules := \
    --receiver-x 1190 --notch-margin 30 --max-channel 40 --max-edge-margin 35 --min-notch-use 0.35 \
    --band 80 --read-gap 95 --corridor 400 --halo 5 --pin-corner-keepout 6 --vertical-layers met2 met4 \
    --max-routing-layer met5 --supply-layers met4 met5 --chains 8 --chain-spread 2
calo_core_lefs := --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    --lef $(calo_core_sram_lef) --lef $(calo_core_part_lef)

# checks of CI, each a target of its own
.PHONY: ci-calo_core ci-calo_core-flow ci-calo_core-early ci-calo_core-floorplan
ci-calo_core: ci-calo_core-flow ci-calo_core-early ci-calo_core-floorplan long-nets-cases cell-kinds-cases

ci-calo_core-flow: $(calo_core)/2_place.odb

# on the placed layout that CI builds, whose scan chains are stitched; sign-off
# reads the partition's view at every corner
ci-calo_core-early: $(calo_core)/2_place.def $(call calo_core_missing,$(calo_core_part_signoff_views))
	$(SIGNOFF) run signoff/calo_core.toml --early $< --out build/signoff_top_early

ci-calo_core-floorplan: $(calo_core)/2_place.def
	$(PYTHON) flow/check_floorplan_top.py --def $< $(calo_core_lefs) $(calo_core_floorplan_rules)

# bad inputs for the level's own checks: each must fail, with the message it names
.PHONY: calo_core-bad-cases
calo_core-bad-cases: $(calo_core)/2_place.odb
	@mkdir -p $(calo_core)/cases
	@for case in tests/cases/calo_core_*.tcl; do \
	    says=$$(sed -n 's/^# says: //p' $$case); \
	    if $(PNR) $$case > $(calo_core)/cases/$$(basename $$case .tcl).log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    grep -q "$$says" $(calo_core)/cases/$$(basename $$case .tcl).log \
	        || { echo "$$case: failed without '$$says'"; exit 1; }; \
	    echo "$$case: fails as it must ($$says)"; \
	done
	@$(PYTHON) tests/cases/calo_core_bad_floorplan.py $(calo_core)/2_place.def $(calo_core)/cases
	@for def in $(calo_core)/cases/*.def; do \
	    if $(PYTHON) flow/check_floorplan_top.py --def $$def $(calo_core_lefs) $(calo_core_floorplan_rules) \
	        > $$def.log 2>&1; then echo "$$def: passed, but must fail"; exit 1; fi; \
	    echo "$$def: fails as it must ($$(grep -m1 '^FAIL' $$def.log))"; \
	done

# the plan's clock tables
# Each planned stage is timed from the kit's Liberty at three corners with the clock
# layers' largest wire capacitance (met3); below a branch end a leaf level of the tree
# builder counts as it measured on the layout of run 803 (0.36, 0.20 and 0.135 ns at
# ss, tt and ff), and below a partition's pin its own tree as its views give it.
# Every planned net stays within its cell's reach at the slew limit less the
# share that the long nets' rule keeps in hand.
CLOCK_PLAN_LEVEL := 0.36 0.20 0.135
CLOCK_PLAN_WIRE := --wire-c 2.14962e-4 --wire-r 0.1567
calo_core_clock_plan = $(PYTHON) flow/calo_core/clock_plan.py --plan $(1) \
    --lib $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
    --block-lib $(foreach corner,ss tt ff,build/ecal_part/views/ecal_part_$(corner).lib) $(CLOCK_PLAN_WIRE) --level $(CLOCK_PLAN_LEVEL) \
    --reach-margin $(LONG_NET_SLEW_MARGIN)

.PHONY: clock-plan clock-plan-cases clock-plan-trims
clock-plan: $(calo_core_part_lib) $(calo_core_part_corners)
	$(call calo_core_clock_plan,flow/calo_core/clock_plan.csv) > doc/clock_plan.inc.new
	mv doc/clock_plan.inc.new doc/clock_plan.inc

# The stage table mended to the route stage's trims of the last build. The HCAL
# port-1 ends keep clkbuf_4: the trims take them to buf_2 on their real nets, but
# buf_2 on the planned 490 um passes the clock slew limit in the plan's estimate.
CLOCK_PLAN_HELD ?= clk_branch_hcal0_port1 clk_branch_hcal1_port1
clock-plan-trims:
	$(PYTHON) flow/calo_core/take_trims.py --plan flow/calo_core/clock_plan.csv --trims $(calo_core)/reports/4_route_trim.txt \
	    --hold $(CLOCK_PLAN_HELD)
	$(MAKE) --no-print-directory clock-plan

# a stage that drives more than its cell can within the clock slew limit, and a
# branch net longer than its cell's reach
# $(call clock_plan_must_fail,CASE,MESSAGE)
define clock_plan_must_fail
	@if $(call calo_core_clock_plan,tests/cases/$(1).csv) > /dev/null 2> $(calo_core)/$(1).log; then \
	    echo "tests/cases/$(1).csv: passed, but must fail"; exit 1; fi
	@grep -q "$(2)" $(calo_core)/$(1).log || { cat $(calo_core)/$(1).log; exit 1; }
	@echo "tests/cases/$(1).csv: fails as it must ($$(cat $(calo_core)/$(1).log))"

endef

clock-plan-cases: $(calo_core_part_lib) $(calo_core_part_corners)
	$(call clock_plan_must_fail,clock_plan_overloaded,over the limit)
	$(call clock_plan_must_fail,clock_plan_long_branch,beyond the reach)
	@mkdir -p $(calo_core)
	@cp flow/calo_core/clock_plan.csv $(calo_core)/clock_plan_stale.csv
	@if $(PYTHON) flow/calo_core/take_trims.py --plan $(calo_core)/clock_plan_stale.csv \
	    --trims tests/cases/clock_plan_trims_stale.rpt > $(calo_core)/clock_plan_stale.log 2>&1; then \
	    echo "clock_plan_stale: the trims of an older table were taken, but must fail"; exit 1; fi
	@grep -q "in the table" $(calo_core)/clock_plan_stale.log || { cat $(calo_core)/clock_plan_stale.log; exit 1; }
	@echo "clock_plan_stale: fails as it must ($$(cat $(calo_core)/clock_plan_stale.log))"

# clock trees of the routed core level: cells, levels and wire from the layout,
# latency at ss and ff and the clock power at tt, one timer session per corner with
# the sign-off run's parasitics. The target builds nothing and fails on a missing input.
CLOCK_REPORT_OUT ?= $(calo_core)/reports
CLOCK_REPORT_LAYOUT ?= $(calo_core)/5_finish.odb
CLOCK_REPORT_SPEF ?= build/signoff/calo_core/parasitics
CLOCK_REPORT_SDC ?= constraints/calo_core.func.sdc
CLOCK_REPORT_PLAN ?= flow/calo_core/clock_plan.csv
CLOCK_REPORT_DRIVERS ?= ^(clk|axi)_(trunk|branch|pad)_
clock_report_corner_ss := ss_100C_1v60
clock_report_corner_ff := ff_n40C_1v95
clock_report_corner_tt := tt_025C_1v80
clock_report_tables := $(CLOCK_REPORT_OUT)/clock_tree

# $(call clock_report_timer,FOLDER,CORNER,SDC,SPEF,POWER)
clock_report_timer = CORNER=$(2) CLOCK_REPORT_TABLE=$(1)/$(2).tsv LAYOUT=$(CLOCK_REPORT_LAYOUT) SPEF=$(4) SDC=$(3) \
    CLOCK_PLAN=$(CLOCK_REPORT_PLAN) CLOCK_DRIVERS='$(CLOCK_REPORT_DRIVERS)' CLOCKS="clk axi_aclk" POWER=$(5) \
    LIBRARIES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(clock_report_corner_$(2)).lib \
    $(calo_core_sram_lib) build/ecal_part/views/ecal_part_$(2).lib" \
    PART_LIB=$(if $(filter 0,$(5)),build/ecal_part/views/ecal_part_$(2).lib) PART_MASTER=ecal_part \
    $(PNR) flow/calo_core/clock_report.tcl > $(1)/$(2).log 2>&1

define clock_report_session
	@mkdir -p $(1)
	$(call clock_report_timer,$(1),$(2),$(3),$(4),$(5)) || { tail -5 $(1)/$(2).log; exit 1; }
	@if grep -E '$(OWN_TIMER_FAULTS)' $(1)/$(2).log; then echo "$(1)/$(2).log: constraints or parasitics that match nothing"; exit 1; fi

endef

.PHONY: clock-report clock-report-cases
clock-report:
	@rm -rf $(clock_report_tables)
	$(foreach corner,ss ff,$(call clock_report_session,$(clock_report_tables),$(corner),$(CLOCK_REPORT_SDC),$(CLOCK_REPORT_SPEF)/$(clock_report_corner_$(corner)).spef,0))
	$(call clock_report_session,$(clock_report_tables),tt,$(CLOCK_REPORT_SDC),$(CLOCK_REPORT_SPEF)/$(clock_report_corner_tt).spef,1)
	$(PYTHON) flow/calo_core/clock_report.py --clocks clk axi_aclk --out $(CLOCK_REPORT_OUT)/clock_tree.txt \
	    $(foreach corner,ss ff,--session $(clock_report_corner_$(corner)) $(clock_report_tables)/$(corner).tsv) \
	    --power $(clock_report_corner_tt) $(clock_report_tables)/tt.tsv

# bad inputs at ss: the parasitics missing, the AXI clock on its reset pin, which
# reaches no register, and the clock buffers' arcs disabled, which leaves the
# registers without an arrival
clock_report_cases := $(CLOCK_REPORT_OUT)/clock_tree_cases
clock_report_spef_ss := $(CLOCK_REPORT_SPEF)/$(clock_report_corner_ss).spef

# $(call clock_report_must_fail,CASE,SDC,SPEF,MESSAGE)
define clock_report_must_fail
	@if $(call clock_report_timer,$(clock_report_cases)/$(1),ss,$(2),$(3),0); then echo "$(1): passed, but must fail"; exit 1; fi
	@grep -q '$(4)' $(clock_report_cases)/$(1)/ss.log || { tail -5 $(clock_report_cases)/$(1)/ss.log; \
	    echo "$(1): failed without '$(4)'"; exit 1; }
	@echo "$(1): fails as it must ($(4))"

endef

clock-report-cases:
	@rm -rf $(clock_report_cases)
	@mkdir -p $(foreach case,missing_spef reset_as_clock disabled_buffers,$(clock_report_cases)/$(case))
	$(call clock_report_must_fail,missing_spef,$(CLOCK_REPORT_SDC),$(clock_report_cases)/missing_spef/none.spef,missing input)
	$(call clock_report_must_fail,reset_as_clock,tests/cases/clock_report_reset_as_clock.sdc,$(clock_report_spef_ss),no registers found)
	$(call clock_report_must_fail,disabled_buffers,tests/cases/clock_report_disabled_buffers.sdc,$(clock_report_spef_ss),no rising arrival)

# placed cells and area of the core level by kind, against a base layout when one
# is given. The target builds nothing and fails on a missing input, an unparsed
# component or a cell of no kind.
CELL_KINDS_DEF ?= $(calo_core)/5_finish.def
CELL_KINDS_BASE ?=
CELL_KINDS_NETLIST ?= $(calo_core)/synth.v
CELL_KINDS_BASE_NETLIST ?=
CELL_KINDS_LABELS ?=
CELL_KINDS_LEFS ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(calo_core_sram_lef) $(calo_core_part_lef)
cell_kinds = $(PYTHON) flow/calo_core/cell_kinds.py --def $(1) --netlist $(2) $(foreach lef,$(CELL_KINDS_LEFS),--lef $(lef)) \
    --clock-plan flow/calo_core/clock_plan.csv

.PHONY: cell-kinds cell-kinds-cases
cell-kinds:
	@mkdir -p $(calo_core)/reports
	$(call cell_kinds,$(CELL_KINDS_DEF),$(CELL_KINDS_NETLIST)) $(if $(CELL_KINDS_BASE),--base $(CELL_KINDS_BASE)) \
	    $(if $(CELL_KINDS_BASE_NETLIST),--base-netlist $(CELL_KINDS_BASE_NETLIST)) \
	    $(if $(CELL_KINDS_LABELS),--labels $(CELL_KINDS_LABELS)) --out $(calo_core)/reports/cell_kinds.txt

# bad layouts, each with its own small netlist and the kit's cells alone
cell-kinds-cases:
	@mkdir -p $(calo_core)
	@for case in tests/cases/cell_kinds_unknown_master.def tests/cases/cell_kinds_unparsed.def; do \
	    says=$$(sed -n 's/^# says: //p' $$case); \
	    if $(PYTHON) flow/calo_core/cell_kinds.py --def $$case --netlist tests/cases/cell_kinds.v \
	        --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef > /dev/null 2> $(calo_core)/cell_kinds_case.log; then \
	        echo "$$case: passed, but must fail"; exit 1; fi; \
	    grep -q "$$says" $(calo_core)/cell_kinds_case.log || { cat $(calo_core)/cell_kinds_case.log; \
	        echo "$$case: failed without '$$says'"; exit 1; }; \
	    echo "$$case: fails as it must ($$says)"; \
	done

# the flow's extraction of the routed core level against the sign-off run's, per net
# and in timing, one timer session per corner and extraction. The target builds
# nothing and fails on a missing input.
CORRELATION_OUT ?= $(calo_core)/reports
CORRELATION_LAYOUT ?= $(calo_core)/5_finish.odb
CORRELATION_FLOW_SPEF ?= $(calo_core)/5_finish
CORRELATION_SIGNOFF_SPEF ?= build/signoff/calo_core/parasitics
CORRELATION_SDC ?= constraints/calo_core.func.sdc
correlation_tables := $(CORRELATION_OUT)/extraction_correlation

# $(call correlation_timer,FOLDER,CORNER,SOURCE,SPEF)
correlation_timer = CORNER=$(2) CORRELATION_TABLE=$(1)/$(3)_$(2).tsv LAYOUT=$(CORRELATION_LAYOUT) SPEF=$(4) \
    SDC=$(CORRELATION_SDC) PART_LIB=build/ecal_part/views/ecal_part_$(2).lib PART_MASTER=ecal_part \
    LIBRARIES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(clock_report_corner_$(2)).lib \
    $(calo_core_sram_lib) build/ecal_part/views/ecal_part_$(2).lib" \
    $(PNR) flow/calo_core/extraction_correlation.tcl > $(1)/$(3)_$(2).log 2>&1

define correlation_session
	$(call correlation_timer,$(1),$(2),$(3),$(4)) || { tail -5 $(1)/$(3)_$(2).log; exit 1; }
	@if grep -E '$(OWN_TIMER_FAULTS)' $(1)/$(3)_$(2).log; then echo "$(1)/$(3)_$(2).log: constraints or parasitics that match nothing"; exit 1; fi

endef

correlation_corners = $(foreach corner,ss ff,--corner $(corner) $(CORRELATION_FLOW_SPEF).$(corner).spef \
    $(CORRELATION_SIGNOFF_SPEF)/$(clock_report_corner_$(corner)).spef $(1)/flow_$(corner).tsv $(1)/signoff_$(corner).tsv)

.PHONY: extraction-correlation extraction-correlation-cases
extraction-correlation:
	@rm -rf $(correlation_tables)
	@mkdir -p $(correlation_tables)
	$(foreach corner,ss ff,$(call correlation_session,$(correlation_tables),$(corner),flow,$(CORRELATION_FLOW_SPEF).$(corner).spef) \
	    $(call correlation_session,$(correlation_tables),$(corner),signoff,$(CORRELATION_SIGNOFF_SPEF)/$(clock_report_corner_$(corner)).spef))
	$(PYTHON) flow/calo_core/extraction_correlation.py $(call correlation_corners,$(correlation_tables)) \
	    --out $(CORRELATION_OUT)/extraction_correlation.txt

# bad inputs: a sign-off extraction that is missing, for the timer, and one whose
# first net's total disagrees with its own capacitances, for the comparison
correlation_cases := $(CORRELATION_OUT)/extraction_correlation_cases
correlation_bad_spef := $(correlation_cases)/header_mismatch.spef

extraction-correlation-cases:
	@rm -rf $(correlation_cases)
	@mkdir -p $(correlation_cases)
	@if $(call correlation_timer,$(correlation_cases),ss,missing,$(correlation_cases)/none.spef); then \
	    echo "missing sign-off extraction: passed, but must fail"; exit 1; fi
	@grep -q 'missing input' $(correlation_cases)/missing_ss.log || { tail -5 $(correlation_cases)/missing_ss.log; \
	    echo "missing sign-off extraction: failed without 'missing input'"; exit 1; }
	@echo "missing sign-off extraction: fails as it must (missing input)"
	@test -s $(correlation_tables)/flow_ss.tsv || { echo "$(correlation_tables): run make extraction-correlation first"; exit 1; }
	@awk '!done && /^\*D_NET/ {$$3 = 2 * $$3; done = 1} {print}' $(CORRELATION_SIGNOFF_SPEF)/$(clock_report_corner_ss).spef > $(correlation_bad_spef)
	@if $(PYTHON) flow/calo_core/extraction_correlation.py --corner ss $(CORRELATION_FLOW_SPEF).ss.spef $(correlation_bad_spef) \
	    $(correlation_tables)/flow_ss.tsv $(correlation_tables)/signoff_ss.tsv --out $(correlation_cases)/report.txt \
	    2> $(correlation_cases)/header_mismatch.log; then echo "header mismatch: passed, but must fail"; exit 1; fi
	@grep -q 'against its header' $(correlation_cases)/header_mismatch.log || { cat $(correlation_cases)/header_mismatch.log; \
	    echo "header mismatch: failed without 'against its header'"; exit 1; }
	@echo "header mismatch: fails as it must (against its header)"
	@rm -f $(correlation_bad_spef)

.PHONY: $(calo_core)/proto.run
$(calo_core)/proto.run:
	$(PNR) -log $(calo_core)/logs/proto.log $(PROTO) > /dev/null 2>&1 || { tail -30 $(calo_core)/logs/proto.log; exit 1; }

# the long nets' rule: the reach of each candidate repeater at ss, with the
# largest resistance and capacitance per um of the signal layers that long
# nets take, and the rule's cell and spacing against its reach
LONG_NET_CANDIDATES := buf_4 buf_6 buf_8 buf_12 buf_16 clkbuf_8 clkbuf_16
calo_core_long_nets = $(PYTHON) flow/calo_core/long_nets.py --lib $(1) --cells $(LONG_NET_CANDIDATES) \
    --cell $(2) --spacing $(3) --rc $(FLOW_HOME)/platforms/sky130hd/setRC.tcl --layers met1 met2 met3 met4 \
    --limit 0.75 --margin $(LONG_NET_SLEW_MARGIN)

.PHONY: long-nets long-nets-cases
long-nets:
	$(call calo_core_long_nets,$(SLOW_LIB),$(LONG_NET_CELL),$(LONG_NET_SPACING)) > doc/long_nets.inc.new
	mv doc/long_nets.inc.new doc/long_nets.inc

# a delay cell as the repeater, a spacing beyond the cell's reach, and the Liberty missing
# $(call long_nets_must_fail,CASE,LIBERTY,CELL,SPACING,MESSAGE)
define long_nets_must_fail
	@mkdir -p $(calo_core)/cases
	@if $(call calo_core_long_nets,$(2),$(3),$(4)) > /dev/null 2> $(calo_core)/cases/long_nets_$(1).log; then \
	    echo "long nets, $(1): passed, but must fail"; exit 1; fi
	@grep -q '$(5)' $(calo_core)/cases/long_nets_$(1).log || { cat $(calo_core)/cases/long_nets_$(1).log; \
	    echo "long nets, $(1): failed without '$(5)'"; exit 1; }
	@echo "long nets, $(1): fails as it must ($(5))"

endef

long-nets-cases:
	$(call long_nets_must_fail,delay_cell,$(SLOW_LIB),sky130_fd_sc_hd__dlygate4sd3_1,$(LONG_NET_SPACING),beyond the reach)
	$(call long_nets_must_fail,spacing,$(SLOW_LIB),$(LONG_NET_CELL),1500,beyond the reach)
	$(call long_nets_must_fail,missing_liberty,$(calo_core)/cases/none.lib,$(LONG_NET_CELL),$(LONG_NET_SPACING),missing Liberty)
