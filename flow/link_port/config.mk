# Link port layout settings

export DESIGN_NAME = link_port
export DESIGN_NICKNAME = link_port
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/link_port/synth/link_port.v
export SDC_FILE = $(PROJECT_ROOT)/flow/link_port/constraints.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                        $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Outline, derived in the floorplan document
export DIE_AREA = 0 0 64.8 135.54
export CORE_AREA = 0.432 0.54 64.368 135.0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62

# Memory pin access, before both routers
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/pin_access.tcl

# Receive pin registers on a short clock branch of their own, off the tree
export EARLY_CLOCK_SINKS = u_receive.pin_*
export EARLY_CLOCK_PORT = rx_clk
export EARLY_CLOCK_OUTPUT_DELAY = HB4xp67_ASAP7_75t_R
export EARLY_CLOCK_ROOT = BUFx16f_ASAP7_75t_R
export EARLY_CLOCK_LEAF = BUFx8_ASAP7_75t_R
export EARLY_CLOCK_FANOUT = 36

# Clock budget, derived in the integration notes. The final drop's and the
# gated revision's trees meet it alone. The base's tree comes earlier, and a
# buffer between the clock port and the tree's root brings it up: a
# low-threshold one, whose fast-to-slow delay ratio lies above the
# budget's, since the base's tree alone scales 3.9 ps below the slow mean
# at the fast corner.
export CLOCK_BUDGET_PORT = core_clk
export CLOCK_BUDGET_BUFFERS = $(if $(filter bypass gated,$(FLOW_VARIANT)),,BUFx24_ASAP7_75t_SL)
