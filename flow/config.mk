# DESIGN
export DESIGN_NAME = shandur_vid
export DESIGN_NICKNAME = shandur_vid
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export VID_FLOW_DIR = $(PROJECT_ROOT)/flow/shandur_vid
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
read_design = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell $(read_design) files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(shell $(read_design) inc))
export SDC_FILE = $(PROJECT_ROOT)/flow/shandur_vid.sdc
export VID_SDC_FILE = $(SDC_FILE)

# MACROS
sram_names = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
# The platform's copies of the SRAM Liberty give max_capacitance as "6.4e-14" pF, which stops
# repair_design (RSZ-0169). The kit's own files give 0.064 pF and are otherwise the same.
sram_libs = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS = $(foreach name,$(sram_names),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(sram_names),$(sram_libs)/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(sram_names),$(sram_libs)/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(sram_names),$(sram_libs)/$(name)_fast_1p32V_m55C.lib)

# CORNERS
export CORNERS = slow fast

# CELLS
# The platform bars sg13g2_slgcp_1, which is the clock gate that the RTL instantiates.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8620

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(VID_FLOW_DIR)/setup.tcl
export POST_FLOORPLAN_TCL = $(VID_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(VID_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(VID_FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(VID_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(VID_FLOW_DIR)/route.tcl
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export VID_CORE_MARGIN_X = 18.24
export VID_CORE_MARGIN_Y = 18.90
export VID_WEST_STRIP = 40
export VID_COLUMN_GAP = 45
export VID_EAST_STRIP = 0
export VID_SOUTH_CHANNEL = 40
export VID_NORTH_CHANNEL = 30
export VID_BAND = 312
export VID_HALO_PINS = 6              # keep-out on a macro's pin edge
export VID_HALO_SIDES = 2             # keep-out on its other edges

# PLACEMENT
# The platform lets repair swap only cells of one outline, which left weak gates on long
# wires after the tree. Any size may be chosen here.
override export MATCH_CELL_FOOTPRINT = 0
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(VID_FLOW_DIR)/ports.tcl
export VID_SCAN_CHAINS = 9

# CLOCK TREE
export PRE_CTS_TCL = $(VID_FLOW_DIR)/macro_clock.tcl
# The global router gave up the clock nets' double-width rule one net at a time, each after
# thirty more passes, so the tree is built without it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
	-sink_clustering_size 7 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VID_FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0

# ROUTING
# With any overflow left by global route, the flow's incremental route after its repair ran
# for over half an hour without converging (runs t11 and t14). Repair on the global routes
# runs in a hook of its own (global_repair.tcl), which routes every net again after each
# round, and the routed database gets a last repair (route_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(VID_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(VID_FLOW_DIR)/global_repair.tcl
# Antenna repair after global route routes its diodes' nets again, and with the few
# overflows left each of those routes ran its thirty passes (run t17, 12 minutes for one
# round). Antennas are repaired after detailed routing instead.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# A route that keeps a few overflowing cells after its last pass goes on to detailed
# routing, which clears them, instead of stopping the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Decap cells break the kit's Metal1 rule M1.b, so the rows are filled with filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# GDS
export ADDITIONAL_GDS = $(foreach name,$(sram_names),$(PLATFORM_DIR)/gds/$(name).gds)

# STAGE STAMPS
# The project Makefile rewrites a stamp only when the content of its stage's inputs changes.
stamp = $(wildcard $(WORK_HOME)/stamps/$(1))
stage_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(stage_results)/1_1_yosys_canonicalize.rtlil: $(call stamp,synth)
$(stage_results)/2_1_floorplan.odb: $(call stamp,floorplan)
$(stage_results)/3_1_place_gp_skip_io.odb: $(call stamp,place)
$(stage_results)/4_1_cts.odb: $(call stamp,cts)
$(stage_results)/5_1_grt.odb: $(call stamp,route)
$(stage_results)/5_2_route.odb: $(call stamp,detail)
$(stage_results)/6_1_fill.odb: $(call stamp,final)
