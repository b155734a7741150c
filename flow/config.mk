# DESIGN
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = cck_demod
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(FLOW_DIR)/cck_demod.sdc
export NUM_CORES ?= 8

# SRAM
SRAM_NAME = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Repair sees both corners, with the SRAM's own views at each.
export CORNERS = slow fast
# The kit's own Liberty (revision 0.1.4), which sign-off reads. The platform's
# copy is older, and its footprints name each size apart, so that repair with
# matched footprints can never resize a cell.
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
# synthesis maps at the slow corner, which binds sign-off
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Arrays become flip-flops before the memory passes, which would otherwise
# widen each shift-register array into two words and name its flops by word,
# so that sign-off's RTL comparison paired the wrong entries (run 008).
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
# The area script maps with ABC's delay-driven map and gives 13% less logic
# area than the speed script, whose netlist is the slower one once the ABC
# buffers are removed at floorplan (run 010).
export ABC_AREA = 1
# the SDC's period is a variable, which the platform cannot parse
export ABC_CLOCK_PERIOD_IN_PS = 6993

# FLOORPLAN
# outline.tcl runs flow/floorplan.py on the synthesized netlist and sets
# DIE_AREA and CORE_AREA to the L, with the geometry that the later hooks read.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FLOORPLAN_GEOMETRY = $(WORK_HOME)/floorplan/geometry.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_place_post.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACE
# Timing-driven global placement ends placement at -0.025 ns against
# -0.142 ns without it, on the scan netlist (run 010).
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# the hooks source their helpers from here
export CCK_FLOW_DIR = $(FLOW_DIR)

# CTS
# The IHP fanout limit of 8 binds clock nets too. Clusters stay under 40 um
# so that none spans an SRAM. The builder's own latency balancing is off: it
# puts chains of its root buffer on the trunk ahead of the unit gates, which
# then run while run enable is low (1.4 mW of the idle figure in run 008), so
# flow/clock_tree.tcl balances the branches after the gates. CTS_ARGS replaces
# the flow's own flags, so they are repeated here.
# Buffers are sized to their loads (run 019): run 016's tree drove a mean
# 40 fF from each sg13g2_buf_16 and buf_8, whose internal power was 2.5 and
# 1.3 times the switching power of that load; the builder takes its root
# buffer for every branch point of each net's tree (386 buf_16), so the root,
# the branch points and the wire buffers are buf_4, the leaf clusters buf_2
# where it serves. The builder's dummy loads (324 cells with no output) are
# left out.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 40 -no_insertion_delay \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4 -tree_buf sg13g2_buf_4 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load
# POST_CTS_TCL repairs once port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# the flow no longer sets SDC_FILE at the tree stage
export CCK_SDC_FILE = $(FLOW_DIR)/cck_demod.sdc
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTE
export MIN_ROUTING_LAYER = Metal2
# TopMetal1 carries the grid, TopMetal2 belongs to the chip
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
