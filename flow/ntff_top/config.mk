# ntff_top on IHP SG13G2: four ntff_part copies as hard macros, two row buffers and the centre logic

export DESIGN_NAME = ntff_top
export DESIGN_NICKNAME = ntff_top
export PLATFORM = ihp-sg13g2

NTFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW = $(NTFF_ROOT)/flow/ntff_top
export NTFF_ROOT

# sources
# ntff_part is read from its Liberty view. Its RTL stays out, since the slang import would give the black
# box parameters that the view lacks.
DESIGN_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(NTFF_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(NTFF_ROOT)/,$(filter-out rtl/ntff_part.sv,$(DESIGN_FILES)))
export NTFF_TOP_SDC = $(NTFF_ROOT)/constraints/ntff_top_flow.sdc
export SDC_FILE = $(NTFF_TOP_SDC)

# partition views, written by part_abstract.tcl from the partition's latest database
export PART_VIEWS ?= $(NTFF_ROOT)/build/flow/ntff_top/part_views
ifeq ($(wildcard $(PART_VIEWS)/ntff_part.lef),)
  $(error $(PART_VIEWS)/ntff_part.lef is missing: run make top-part-views first)
endif

# macros and corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ROW_BUFFER = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(ROW_BUFFER).lef $(PART_VIEWS)/ntff_part.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(ROW_BUFFER)_slow_1p08V_125C.lib $(PART_VIEWS)/ntff_part_slow.lib
# The partition's own GDS, after its ECO stage unless PART_VARIANT says base, is merged at the
# end; the views name the database it came from.
PART_VARIANT ?= eco
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(ROW_BUFFER).gds \
                        $(NTFF_ROOT)/build/flow/ntff_part/results/ihp-sg13g2/ntff_part/$(PART_VARIANT)/6_final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(ROW_BUFFER)_slow_1p08V_125C.lib \
                        $(PART_VIEWS)/ntff_part_slow.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(ROW_BUFFER)_fast_1p32V_m55C.lib \
                        $(PART_VIEWS)/ntff_part_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics before detailed routing
# Fitted to run r24's routed top against its sign-off extraction. With the platform's values the
# placement estimate put the clock trunk and the centre's tree 0.2 to 0.3 ns later than extraction
# did, the tree more than the trunk, so that a trunk balanced on the estimate left the partitions
# 0.17 to 0.22 ns after the top's registers at the slow corner (run r24). layer_rc.tcl holds the
# fitted values.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = ntff_part
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
TOP_OUTLINE := $(shell $(PYTHON_EXE) $(NTFF_ROOT)/scripts/floorplan_top.py area --part-lef $(PART_VIEWS)/ntff_part.lef)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export MAKE_TRACKS = $(TOP_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_pins.tcl
export IO_PLACER_V = Metal2 Metal4

# placement
# Timing-driven global placement stays off on IHP once the scan flops are in.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.65
export PRE_RESIZE_TCL = $(NTFF_ROOT)/flow/common/sram_outputs.tcl
export SRAM_OUTPUT_MASTER = $(ROW_BUFFER)
export SRAM_OUTPUT_PINS = 64
export SRAM_OUTPUT_HALO = 10
export POST_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(NTFF_ROOT)/flow/common/post_detail_place.tcl

# spare groups, then scan chains 24 to 28 on clk and 29 on pclk, stitched by location after
# global placement
export POST_GLOBAL_PLACE_TCL = $(NTFF_ROOT)/flow/common/post_global_place.tcl
export SPARE_PITCH = 150
export SPARE_EDGE = 20
export SPARE_HALO = 12
# the router's gcell, whose rest round each group stays free of other cells until the filler cells
# (flow/common/spare_room.tcl)
export SPARE_GCELL = 7.2
# the row ends inside each group and the rest of every gcell that it touches
export SPARE_ROOM_GCELLS = 1
export PRE_FILLCELL_TCL = $(NTFF_ROOT)/flow/common/pre_fillcell.tcl
export SCAN_CHAINS = clk:24-28 pclk:29

# clock tree
# The kit's fanout limit of 8 binds the clock tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(TOP_FLOW)/clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Run r15 ended 14 ps short of setup and with 34 pins over the slew limit after extraction, on
# long single-load wires of the readout that placement estimates had within the limit, and run
# r16 24 ps short of hold at a row buffer pin with a margin of 0.05 ns.
# In run r22 the register decode from bus_addr, a chain of small fanout buffers, met setup by 0.49 ns
# in the flow and missed it by 0.009 ns at sign-off, so setup repair aims 0.4 ns higher.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.4
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antenna_cells.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
