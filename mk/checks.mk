# Project checks beside sign-off

ifndef EQUIV_SCRIPT
include tools/flow.mk
endif

.PHONY: fourstate equiv-place-link_port cell-count

# Run the router from unknown state and check its control outputs after reset
fourstate:
	bash tools/fourstate.sh

# Prove the link port's netlist after global placement, with scan flops and
# chains, equal to its RTL. scan_en is held at 0, and scan_out is left out of
# both designs because the RTL ties it low.
PLACE_NETLIST_link_port ?= build/link_port/layout/results/asap7/link_port/base/3_place.v

equiv-place-link_port: build/link_port/synth/link_port.v
	@test -f $(PLACE_NETLIST_link_port) || { echo "FAIL: no placed netlist $(PLACE_NETLIST_link_port)"; exit 1; }
	EQUIV_REMOVE_PORTS=scan_out LIB_DIR=$(SYNTH_LIB_DIR) \
	  $(EQUIV_SCRIPT) link_port $(PLACE_NETLIST_link_port) build/link_port/equiv_place

# Hold each level's synthesized netlist against its planned cell count
CELL_COUNT_LEVELS = link_port local_port router

cell-count: $(foreach level,$(CELL_COUNT_LEVELS),build/$(level)/synth/$(level).v)
	@for level in $(CELL_COUNT_LEVELS); do \
		python3 scripts/cell_count.py build/$$level/synth/$$level.v || exit 1; \
	done
