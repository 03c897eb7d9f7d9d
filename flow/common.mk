# Layout settings shared by every level

# Libraries: all three threshold flavours, slow and fast corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Typical libraries, read only for the typical view of a partition
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan, macros, taps and grid
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan.tcl

# Keep-out around macros and partitions for placement, the same as the rows
# cut away around them. The macro placer otherwise leaves a 10 um soft
# blockage that empties the channels and the logic beside the memory pins.
export MACRO_PLACE_HALO = 1.08 1.08
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export SUPPLY_STRAP_PITCH = 4.32
export SUPPLY_STRAP_OFFSET = 1.08
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/wire_rc.tcl

# Scan: swap after the floorplan, stitch after the first global placement
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Placement, with setup repaired after detailed placement
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree. The memories' clock pins come off the tree while it is
# built and join the register tree after it. Skew is bounded so that the
# port registers stay near the mean arrival that the budgets count from.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_detach.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_finish.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE = $(SDC_FILE)

# Partition clock budget at each corner, which the views step checks: the
# registers' mean arrival from the clock pin, its tolerance, and the latest
# macro clock pin after that mean, in ps
export CLOCK_BUDGET_SLOW = 203 12 65
export CLOCK_BUDGET_TYPICAL = 147 9 47
export CLOCK_BUDGET_FAST = 116 7 37

# Largest distance of the typical and fast means from the slow corner's
# mean scaled by the budget's ratio, in ps
export CLOCK_BUDGET_TRACKING = 3

# Timing repair after the tree and at global route, both corners. The
# hold margin covers the flat timing at the top, which reads hold inside
# a partition a few picoseconds worse than the partition alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Report each stage from inside it, where the stage's own parasitics are
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/report_stage.tcl
