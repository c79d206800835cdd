# Bantry-CRE block settings for OpenROAD-flow-scripts

export DESIGN_NAME = cre
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))' 2>/dev/null))
export SYNTH_HDL_FRONTEND = slang
# The flow reads the functional constraints, with scan_en held low. The Liberty's setup and hold checks on the scan
# data pins carry no condition, so the shift paths still get hold repair.
export SDC_FILE = $(PROJECT_DIR)/constraints/cre_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200

# Floorplan
# The 4:3 outline was fixed at RTL freeze from the area placed in run r04. Cells and SRAMs took 1.76 mm2 there,
# so 53% needs 3.31 mm2 of core outside the keep-out, which is a 2114 x 1578 um core.
DIE_WIDTH ?= 2144
DIE_HEIGHT ?= 1608
CORE_MARGIN = 15
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell awk 'BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN) }')
export KEEPOUT_SIZE = 200
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signal pins
# Every signal pin keeps its position of release 1.0, placed from a list taken from that layout, so the
# flow's pin placer finds none left to place.
export IO_CONSTRAINTS = $(FLOW_DIR)/pin_positions.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.15
# Extracted long nets read about 1.5 times their estimated capacitance in run r05, so slew and load are repaired
# with margin at every stage.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_timing.tcl

# Clock tree
# Leaf clusters keep the kit's fanout limit of 8, which holds on clock nets too. Timing is repaired in our own
# step after the tree, once the port budgets follow it.
# The tree is built of buf_4, which took about 40% off the tree's power against buf_8 in run r11 (estimate at the
# tree stage).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# The SRAMs are clocked 1.5 ns ahead of the registers, so that their inputs need few hold buffers and keep
# several nanoseconds of setup.
export SRAM_CLOCK_LEAD = 1.5
# Trial settings of run r21 (see its record): SRAM_CLOCK_BUFFER=sg13g2_buf_4 and TREE_PORT_CLOCKS=0 rebuild its
# dropped tree-stage variants, with TREE_LATE_GATES=0, and TREE_LATE_GATES=0 alone rebuilds run r31's tree.
export SRAM_CLOCK_BUFFER ?= sg13g2_buf_8
export TREE_PORT_CLOCKS ?= 1
export TREE_LATE_GATES ?= 1
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Setup is repaired with margin at global routing, because extraction read it 0.3 ns worse in run r05.
export SETUP_SLACK_MARGIN = 0.2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Fill
# Decap cells are left out, since placed after routing they can break Metal1 spacing to the wires.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
