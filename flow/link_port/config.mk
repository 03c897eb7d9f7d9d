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

# Detailed routing seed. The default seed left one wire of a flit buffer
# read pin on the memory's M4 supply bar beside it, where the pin is
# reached by a via; this seed reaches it along M4.
export OR_SEED = 3
