# Local port layout settings

export DESIGN_NAME = local_port
export DESIGN_NICKNAME = local_port
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/local_port/synth/local_port.v
export SDC_FILE = $(PROJECT_ROOT)/flow/local_port/constraints.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                        $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Outline, derived in the floorplan document
export DIE_AREA = 0 0 142.56 65.88
export CORE_AREA = 0.432 0.54 142.128 65.34

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62

# Memory pin access, before both routers
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/pin_access.tcl

# Clock budget, derived in the integration notes: buffers between the clock
# port and the tree's root bring the registers' mean arrival up to it
export CLOCK_BUDGET_PORT = core_clk
export CLOCK_BUDGET_BUFFERS = $(if $(filter bypass gated,$(FLOW_VARIANT)),BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R,BUFx12f_ASAP7_75t_R)
