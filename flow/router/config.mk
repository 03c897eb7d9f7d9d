# Router top layout settings

export DESIGN_NAME = router
export DESIGN_NICKNAME = router
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/router/synth/router.v
export SDC_FILE = $(PROJECT_ROOT)/flow/router/constraints.sdc

# Partitions, from the abstracts of their placed databases
PARTITION_VIEWS = $(PROJECT_ROOT)/build/$(1)/layout/results/asap7/$(1)/base/abstract
export ADDITIONAL_LEFS = $(call PARTITION_VIEWS,link_port)/link_port.lef \
                        $(call PARTITION_VIEWS,local_port)/local_port.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(call PARTITION_VIEWS,link_port)/link_port_slow.lib \
                        $(call PARTITION_VIEWS,local_port)/local_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(call PARTITION_VIEWS,link_port)/link_port_fast.lib \
                        $(call PARTITION_VIEWS,local_port)/local_port_fast.lib
export ADDITIONAL_LIBS = $(call PARTITION_VIEWS,link_port)/link_port_slow.lib \
                         $(call PARTITION_VIEWS,local_port)/local_port_slow.lib

# Outline with the southeast notch, derived in the floorplan document
export DIE_AREA = 0 0 329.67 0 329.67 109.89 439.56 109.89 439.56 219.78 0 219.78
export CORE_AREA = 0.432 0.54 329.238 0.54 329.238 110.43 439.128 110.43 439.128 219.24 0.432 219.24

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.55
