# Armyworm-BF flow configuration

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOOK_DIR := $(PROJECT_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = armyworm
export DESIGN_NICKNAME = armyworm

# Sources
DESIGN_JSON = $(PROJECT_ROOT)/design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
export VERILOG_FILES = $(foreach f,$(RTL_FILES),$(if $(filter /%,$(f)),$(f),$(PROJECT_ROOT)/$(f)))
export VERILOG_INCLUDE_DIRS = $(foreach f,$(RTL_INCLUDES),$(if $(filter /%,$(f)),$(f),$(PROJECT_ROOT)/$(f)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/flow.sdc

# Macros and pads
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
# Map and size against the slow corner
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# On this kit ABC's area script gives faster logic than its speed script
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS = 1
# Keep ABC from using input pads as buffers. The platform appends
# sg13g2_slgcp_1, which only stops the mapper from choosing it: the clock
# gates that the RTL instantiates stay, and the placement check counts them.
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
# Fixed at RTL freeze from the placed area, for 52% utilization
export CORE_SIDE_UM ?= 2177
export IO_LENGTH = 180
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export CORE_MARGIN_UM = 40

# The core's corner and side sit on both the site width (0.48) and the row
# height (3.78), so on multiples of 30.24 um, or the floorplan snaps the core
# out of square. Its offset from the die edge is the seal-ring offset, the
# bond pad, the pad (IO_LENGTH) and a margin for the core ring (4.5 um, two
# 10 um rails 5 um apart) and its clearance. The die is rounded up to the
# 1 um I/O site.
CORE_GEOMETRY := $(shell python3 -c 'import math; g = 30.24; \
  side = round($(CORE_SIDE_UM) / g) * g; \
  offset = math.ceil(($(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH) + $(CORE_MARGIN_UM)) / g) * g; \
  die = math.ceil(2 * offset + side); \
  print("%.2f %.2f %d" % (side, offset, die))')
CORE_SIDE_SNAPPED_UM := $(word 1,$(CORE_GEOMETRY))
CORE_OFFSET_UM := $(word 2,$(CORE_GEOMETRY))
export DIE_AREA := 0 0 $(word 3,$(CORE_GEOMETRY)) $(word 3,$(CORE_GEOMETRY))
export CORE_AREA := $(CORE_OFFSET_UM) $(CORE_OFFSET_UM) \
  $(shell python3 -c 'print("%.2f" % ($(CORE_OFFSET_UM) + $(CORE_SIDE_SNAPPED_UM)))') \
  $(shell python3 -c 'print("%.2f" % ($(CORE_OFFSET_UM) + $(CORE_SIDE_SNAPPED_UM)))')

export PRE_FLOORPLAN_TCL = $(HOOK_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(HOOK_DIR)/pad.tcl
export MAKE_TRACKS = $(HOOK_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(HOOK_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macro_place.tcl
export MACRO_HALO_UM = 10
export POST_MACRO_PLACE_TCL = $(HOOK_DIR)/channel_density.tcl
export TAPCELL_TCL = $(HOOK_DIR)/tapcell.tcl
export PDN_TCL = $(HOOK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL = $(HOOK_DIR)/place_resize_pre.tcl
export POST_RESIZE_TCL = $(HOOK_DIR)/place_resize_post.tcl
# SRAM pins whose net reaches further get a buffer beside the pin
export SRAM_PIN_REACH_UM = 150
# Slew and capacitance margins, in percent, for the repairs at placement and
# global route, since the extracted wires load their drivers more than the
# estimates do
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export SCAN_STITCH_TCL = $(HOOK_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# One tree for registers and clock gates alike, since the gates are
# retapped after the tree to meet the ungated registers. CTS_ARGS replaces
# the size and distance settings, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE)
export PRE_CTS_TCL = $(HOOK_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(HOOK_DIR)/cts_post.tcl
# The SRAM branches, fire leaves and ADC delays go in after the tree, and the
# constraints are read again before the repair, all in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export ARMYWORM_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Routing
# The repair at global route runs in POST_GLOBAL_ROUTE_TCL, whose incremental
# route may leave a little overflow to the detailed router
export SKIP_INCREMENTAL_REPAIR = 1
# Repair antennas after the timing repair, which refused the parasitics that
# the antenna repair left (EST-0104)
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_pre.tcl
# Longest unbuffered wire after the repair at global route, in um
# The detours beside the SRAMs run to 2 mm and more, and a shorter bound put
# thousands of buffers on routes over the macros, far from legal sites.
export MAX_WIRE_UM = 800
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_post.tcl
# Stop the detailed router at a fixed iteration
# Later iterations held the same few violations at pin-crowded spots beside
# leaf clock buffers, for many minutes each. The ECO stage moves the cells
# under what is left, reroutes their nets and repairs antennas.
export DETAILED_ROUTE_END_ITERATION = 25
export MAX_REPAIR_ANTENNAS_ITER_DRT =
# ECO rounds before the stage stops with a miss left
export ECO_ROUND_LIMIT = 5
# The clk_core port budget that sign-off holds the port registers to in func:
# each within this of their mean clock arrival at the slow corner
export PORT_BUDGET_NS = 0.5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(HOOK_DIR)/final_post.tcl
export SKIP_REPORT_METRICS = 1
