# Router top layout settings

export DESIGN_NAME = router
export DESIGN_NICKNAME = router
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/router/synth/router.v
export SDC_FILE = $(PROJECT_ROOT)/flow/router/constraints.sdc

# Partitions: their final views once these are written, else the abstracts
# of their placed databases. ROUTER_PARTITIONS (final or abstract) picks one
# for a whole run, so that no stage mixes the two; ROUTER_VIEWS_link_port or
# ROUTER_VIEWS_local_port picks for one partition alone.
partition_final = $(PROJECT_ROOT)/build/$(1)/final$(PARTITION_SUFFIX)
partition_abstract = $(PROJECT_ROOT)/build/$(1)/layout/results/asap7/$(1)/base/abstract
ROUTER_PARTITIONS ?= $(if $(wildcard $(call partition_final,local_port)/local_port.lef),final,abstract)
PARTITION_VIEWS = $(call partition_$(or $(ROUTER_VIEWS_$(1)),$(ROUTER_PARTITIONS)),$(1))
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

# Only the final views have a layout to merge
ifeq ($(ROUTER_PARTITIONS),final)
export ADDITIONAL_GDS = $(call PARTITION_VIEWS,link_port)/link_port.gds \
                        $(call PARTITION_VIEWS,local_port)/local_port.gds
endif

# Outline with the southeast notch, derived in the floorplan document
export DIE_AREA = 0 0 329.67 0 329.67 109.89 439.56 109.89 439.56 219.78 0 219.78
export CORE_AREA = 0.432 0.54 329.238 0.54 329.238 110.43 439.128 110.43 439.128 219.24 0.432 219.24
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/router_floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/router_pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/router_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/router_global_route_repair.tcl

# Placement. Keep the crossbar compact in the open area north of the link
# row: at 0.55 it spread over 200 um, and the grant nets of each output
# took five buffer levels to reach their 272 multiplexers.
export PLACE_DENSITY = 0.7

# Clock tree: one tree below a root buffer in the crossbar junction, with
# skew bounded for the port budgets, which count from the mean arrival
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/router_clock_root.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/router_cts_repair.tcl
export ROUTER_SDC := $(SDC_FILE)

# Timing repair margins; flat timing reads hold inside a partition a few
# ps worse than the partition alone
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
