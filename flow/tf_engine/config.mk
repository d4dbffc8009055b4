# Fit engine layout settings

export ENGINE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ENGINE_ROOT := $(abspath $(ENGINE_FLOW_DIR)/../..)

# Design
export DESIGN_NAME = tf_engine
export DESIGN_NICKNAME = tf_engine
export PLATFORM = asap7
export SDC_FILE = $(ENGINE_ROOT)/constraints/tf_engine.sdc
export ENGINE_SDC = $(SDC_FILE)

# SRAM views
# The memory derivative's build sets TF_MEMORY, and its engine holds two 256 x 256 SRAMs in place of
# four 256 x 128 ones.
ifeq ($(TF_MEMORY),sram256)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
else
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
endif

# Libraries and corners
# LVT comes first, so flops, clock buffers and ties are LVT; SLVT is kept below 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# The typical corner is repaired too, because hold at the typical corner was the worst of the three.
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# The synthesized netlist holds 4258 um2 of cells and 5618 um2 of SRAMs by their LEF sizes; at 54%
# that gives a core of 18289 um2. The square core is 135.27 um (2505 sites of 0.054 um, 501 rows of
# 0.27 um, 54.0%), inside a 1.08 um margin. The memory derivative keeps the outline: its 4310 um2 of
# cells and 5586 um2 of SRAMs fill 54.1% of the core.
export DIE_AREA = 0 0 137.43 137.43
export CORE_AREA = 1.08 1.08 136.35 136.35

# SRAM block
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/macro_place.tcl
export SRAM_CHANNEL = 8.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Pins
export PIN_ORDER_FILE = $(ENGINE_FLOW_DIR)/pin_order.txt
export IO_CONSTRAINTS = $(ENGINE_FLOW_DIR)/pins.tcl
export PIN_LAYER = M4

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Power grid
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW_DIR)/check_grid.tcl

# Scan
export SCAN_CHAINS = 4
export POST_FLOORPLAN_TCL = $(ENGINE_ROOT)/flow/common/scan_swap.tcl

# Port buffers
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER)

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW_DIR)/post_detail_place.tcl
export SPARE_SCOPES = u_chi2_unit u_result_queue
export SPARE_CLUSTERS = 8

# Clock tree
export PRE_CTS_TCL = $(ENGINE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/post_cts.tcl
export SCAN_ORDER_TCL = $(ENGINE_ROOT)/flow/common/scan_order.tcl
export SCAN_ORDER_TOLERANCE = 3
export PORT_DELAY_TCL = $(ENGINE_ROOT)/flow/common/port_delay.tcl
export PORT_DELAY_CELL = HB4xp67_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# Global route
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/post_global_route.tcl

# Fill
export PRE_FILLCELL_TCL = $(ENGINE_FLOW_DIR)/pre_fill.tcl
export POST_FILLCELL_TCL = $(ENGINE_FLOW_DIR)/post_fill.tcl

# Repair
# The 1.25 GHz grade repairs setup to 10 ps, since with none its engine signed off at +4.4 ps at SS,
# and slew 10% inside the limit, since a hold buffer on an SRAM write-data net left the flow at
# 320 ps and sign-off's extraction at 323.9 ps, over the 0.32 ns limit.
export HOLD_SLACK_MARGIN = 15
ifeq ($(TF_SPEED_GRADE),1250mhz)
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 10
else
export SETUP_SLACK_MARGIN = 0
endif
