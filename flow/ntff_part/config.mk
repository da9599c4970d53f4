# ntff_part: the hardened partition, two banks with their lanes

NTFF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
NTFF_PART_FLOW := $(NTFF_ROOT)/flow/ntff_part

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ntff_part
export DESIGN_NICKNAME = ntff_part

# sources, in the order that designs/ntff_part.json gives
NTFF_PART_FILES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(NTFF_ROOT)/designs/ntff_part.json)
export VERILOG_FILES ?= $(addprefix $(NTFF_ROOT)/,$(NTFF_PART_FILES))
export NTFF_PART_SDC = $(NTFF_ROOT)/constraints/ntff_part_flow.sdc
export SDC_FILE = $(NTFF_PART_SDC)

# SRAM views, slow and fast in every step that times
NTFF_SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
NTFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(NTFF_SRAM_DIR)/lef/$(NTFF_SRAM).lef
export ADDITIONAL_LIBS = $(NTFF_SRAM_DIR)/lib/$(NTFF_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_GDS = $(NTFF_SRAM_DIR)/gds/$(NTFF_SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(NTFF_SRAM_DIR)/lib/$(NTFF_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(NTFF_SRAM_DIR)/lib/$(NTFF_SRAM)_fast_1p32V_m55C.lib
# Synthesis maps against the slow corner, where the design has to close.
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics before detailed routing
# The platform's values came from small designs. Fitted to run r23's routed partition against its
# sign-off extraction, long nets carry 1.8 times the capacitance that they give (Metal5, which
# carries 60% of those nets' length, 2.6 times), so the repairs left 277 pins over the slew
# limit at sign-off that their own estimate put under it. layer_rc.tcl holds the fitted values.
export LAYER_PARASITICS_FILE = $(NTFF_PART_FLOW)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# Outline, macro sites and pins come from scripts/floorplan.py, which stops if a macro
# does not fit; make refuses to go on without its settings.
NTFF_PART_FLOORPLAN = $(WORK_HOME)/floorplan
NTFF_FLOORPLAN_STATUS := $(shell python3 $(NTFF_ROOT)/scripts/floorplan.py part --quiet --out $(NTFF_PART_FLOORPLAN) --rtl $(NTFF_ROOT)/rtl/ntff_part.sv)
ifneq ($(NTFF_FLOORPLAN_STATUS),ok)
  $(error scripts/floorplan.py failed: $(NTFF_FLOORPLAN_STATUS))
endif
include $(NTFF_PART_FLOORPLAN)/floorplan.mk
export NTFF_PART_FLOORPLAN
export MAKE_TRACKS = $(NTFF_PART_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(NTFF_PART_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(NTFF_PART_FLOW)/floorplan.tcl
# The pin script names the outline, so that any change to it redoes the floorplan.
export IO_CONSTRAINTS = $(NTFF_PART_FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(NTFF_PART_FLOORPLAN)/macros.tcl
export MACRO_PLACE_HALO = $(NTFF_PART_HALO) $(NTFF_PART_HALO)
export TAPCELL_TCL = $(NTFF_PART_FLOW)/tapcell.tcl
export PDN_TCL = $(NTFF_PART_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# Spare groups go in once the cells have their first places, and the chains are stitched by
# location after them, ahead of the repairs, so that the resizer buffers scan_en and the chain
# wires with the rest. The spare plan is derived in the Specification (Spare cells).
export POST_GLOBAL_PLACE_TCL = $(NTFF_PART_FLOW)/post_global_place.tcl
export SPARE_PITCH = 100
export SPARE_EDGE = 20
export SPARE_HALO = 12
# the router's gcell, whose rest round each group stays free of other cells until the filler cells
# (flow/common/spare_room.tcl)
export SPARE_GCELL = 7.2
# the row ends inside each group alone: blocking the rest of its gcells crowded the channel
export SPARE_ROOM_GCELLS = 0
# once the tree is built, groups whose busiest gcell is at this share of its tracks or more move to the
# place near their grid point of least cost (flow/common/spare_move.tcl, from cts.tcl)
export SPARE_MOVE_ABOVE = 0.7
export PRE_FILLCELL_TCL = $(NTFF_ROOT)/flow/common/pre_fillcell.tcl
export SCAN_CHAINS = clk:0-5
# Without timing weights the placer put the phasor unit over lane 1's macros and split lane 1
# between the channel and the strip's south arm, and lane 1's forward-and-add cycle missed
# setup by 1.67 ns (run r10) while lane 0 met it. Timing-driven placement keeps it together
# (run r19). At a density of 0.6 the timing weights packed the phasor unit and lane 1 into the
# channel's inner end, and global routing overflowed by 114 where it meets the north arm; 0.55
# routed.
# Only the phasor unit's fence is placed at this density (global_place.tcl); the placer raises the
# rest of the core to its own utilization.
export PLACE_DENSITY = 0.49
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The phasor unit is fenced between the lanes for global placement (global_place.tcl). Buffers
# that the placer's own repair adds would join no group, so its timing rounds only weigh nets.
export PRE_GLOBAL_PLACE_TCL = $(NTFF_PART_FLOW)/global_place.tcl
export GPL_KEEP_OVERFLOW = 0
export TNS_END_PERCENT = 100
# Repairs aim 20% under the slew and capacitance limits, so that routed wires stay within them.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_RESIZE_TCL = $(NTFF_PART_FLOW)/pre_resize.tcl
export SRAM_OUTPUT_MASTER = $(NTFF_SRAM)
export SRAM_OUTPUT_PINS = 128
export SRAM_OUTPUT_HALO = $(NTFF_PART_HALO)
export POST_RESIZE_TCL = $(NTFF_PART_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(NTFF_ROOT)/flow/common/post_detail_place.tcl

# clock tree
# The kit's fanout limit of 8 binds clock buffers too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NTFF_PART_FLOW)/cts.tcl
# Run r09 missed hold by 0.025 ns at the SRAM write data at sign-off with a margin of 0.05 ns.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# routing and finishing
# The repairs after global route see the detours that the router takes round the channel's
# inner end. With the timing-driven placement their incremental reroute converges (run r19),
# and they leave hold met where run r19 without them missed by 0.10 ns at sign-off.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(NTFF_PART_FLOW)/global_route.tcl
# The stage's hold repair, power recovery and antenna repair reroute nets after its repair_design
# (34 pins over the slew limit on its own parasitics at the end of run r23's stage): repair them.
export POST_GLOBAL_ROUTE_TCL = $(NTFF_PART_FLOW)/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
