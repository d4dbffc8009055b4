# Track-fit top: layout settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = tf_top
export DESIGN_NICKNAME = tf_top
export PLATFORM = asap7

# Engine views: ENGINE_LEF, ENGINE_LIB_SLOW, ENGINE_LIB_FAST and ENGINE_GDS come from the make include
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_LIB_SLOW)
export ADDITIONAL_GDS = $(ENGINE_GDS)

# Slow and fast corners, macros in both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_LIB_FAST)
export ASAP7_USE_VT = LVT RVT SLVT

# Functional constraints; without a sign-off mode they leave the test pins free
export SDC_FILE = $(PROJECT_DIR)/constraints/tf_top.func.sdc
export TOP_SDC = $(SDC_FILE)

# Die from the engine's size: two columns, spine, four rows, south and north bands
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(ENGINE_LEF))
export CORE_AREA = $(DIE_AREA)
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl

# Keep each fan-out bit on one net until its repeaters stand
# The floorplan's timing repair would otherwise buffer the engines' heavy input pins apart.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Signals on M2 to M7; the grid owns M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Planned repeaters before global placement; scan flops are swapped in after the floorplan and
# stitched after global placement
export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/repeaters.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl

# Clock tree: the port budgets follow the tree, so timing is repaired after it in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# Bound the skew, the engines' own insertion included
# Left free, the tree builder clocked the row 1 engines 150 ps ahead of the top's registers, which
# every path into them paid for.
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) -max_skew 40
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SCAN_ORDER_TCL = $(PROJECT_DIR)/flow/common/scan_order.tcl
export SCAN_ORDER_TOLERANCE = 3
export PORT_DELAY_TCL = $(PROJECT_DIR)/flow/common/port_delay.tcl
export PORT_DELAY_CELL = HB4xp67_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10

# Repair setup to a margin over the flow's own estimate
# After routing the flow's timing read 13 ps better than sign-off's extraction.
export SETUP_SLACK_MARGIN = 20

# Global route: hold repair only where the margin is missed, then time the spine's wires
# After the tree the base top had 341 hold cells; a repair at global route that pads every end near
# its margin added 672 more for 258 ends under it, and one that mends only those ends added 176.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/spine_report.tcl

# Final report: resistance on the grid's top layers
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl

export SKIP_REPORT_METRICS = 1

# The wide outline
# Its south band holds the same logic on 2.7 times release 1.1's area; at a density of 0.60 the placer
# packed the merge, filter and track output at the band's centre, where two gcell edges stayed short
# of tracks after global routing, and at 0.50 none did.
# Hold repair may use the delay cells, as in the 1.25 GHz grade: on buffers alone it left 984 hold
# cells in the routed wide top, 303 of them in chains behind another hold cell.
ifeq ($(TF_OUTLINE),wide)
export PLACE_DENSITY = 0.50
export HOLD_DELAY_CELLS = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
endif

# The 1.25 GHz grade
# A shorter delay cell on the layer mask bits, repair kept off rst_n's port net, the merge's head gates
# a tree stage earlier, SLVT swaps on the last late paths after detailed routing, and delay cells for
# hold repair.
ifeq ($(TF_SPEED_GRADE),1250mhz)
export PORT_DELAY_MASK_CELL = HB1xp67_ASAP7_75t_R
export DONT_TOUCH_PORT_NETS = rst_n
export EARLY_GATE_PATTERN = ^u_spine_merge\.g_input\\\[\d+\\\]\.u_head_gate\.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_detail_route.tcl
export POST_ROUTE_SLVT_MARGIN = 10
export HOLD_DELAY_CELLS = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
endif
