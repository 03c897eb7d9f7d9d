# Final drop: synthesis and layout of the patched RTL in the base's floorplan

# A derivative of the base: the final drop by default, or the gated
# revision with DROP=gated DROP_DIR=build/gated DROP_CONFIG=gated
DROP ?= bypass
DROP_DIR ?= build/final
DROP_CONFIG ?= final
DROP_SOURCES ?= final-src
DROP_LEVELS := link_port local_port router

drop_netlist = $(CURDIR)/$(DROP_DIR)/$(1)/synth/$(1).v
drop_base_floorplan = $(CURDIR)/build/$(1)/layout/results/asap7/$(1)/base/2_floorplan.def
drop_layout = FLOW_VARIANT=$(DROP) SYNTH_NETLIST_FILES=$(call drop_netlist,$(1)) \
	BASE_FLOORPLAN_DEF=$(call drop_base_floorplan,$(1))

.PHONY: drop-synth drop-partitions drop-router drop-flat-timing drop-layout drop-utilization \
	$(addprefix drop-synth-,$(DROP_LEVELS)) $(addprefix drop-layout-,link_port local_port)

# Synthesize each level of the patched copy of the base's sources, as the base is
drop-synth: $(addprefix drop-synth-,$(DROP_LEVELS))

define drop_synth_level
drop-synth-$(1):
	@test -f $(DROP_DIR)/src/rtl/router.sv || $(MAKE) --no-print-directory $(DROP_SOURCES)
	@mkdir -p $(DROP_DIR)/$(1)/synth
	@echo "Synthesizing $(1) of revision $(DROP_CONFIG)"
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  designs/$(1)_$(DROP_CONFIG).json > $(DROP_DIR)/$(1)/synth/sources.txt
	@for file in $$$$(cat $(DROP_DIR)/$(1)/synth/sources.txt); do \
		case $$$$file in $(DROP_DIR)/src/*) test -f $$$$file || { echo "FAIL: no source $$$$file"; exit 1; };; \
		*) echo "FAIL: $$$$file is not in $(DROP_DIR)/src"; exit 1;; esac; \
	done
	LIB_DIR=$(SYNTH_LIB_DIR) MACRO_LIBS="$(SYNTH_MACRO_LIBS)" BLACKBOXES="$(blackboxes_$(1))" \
	  $(SYNTH) $(SYNTH_SCRIPT) $(1) $(DROP_DIR)/$(1)/synth/sources.txt constraints/$(1).sdc $(DROP_DIR)/$(1)/synth \
	  > $(DROP_DIR)/$(1)/synth/synth.log 2>&1 || (tail -20 $(DROP_DIR)/$(1)/synth/synth.log; exit 1)
	python3 scripts/slvt_share.py $(DROP_DIR)/$(1)/synth/$(1).v
	python3 scripts/cell_count.py $(DROP_DIR)/$(1)/synth/$(1).v
endef
$(foreach level,$(DROP_LEVELS),$(eval $(call drop_synth_level,$(level))))

# Lay out a partition again from its floorplan, which takes the base's
# macro places, then its views and the buffer-read reserve
$(addprefix drop-layout-,link_port local_port): drop-layout-%:
	@test -f $(call drop_base_floorplan,$*) || { echo "FAIL: no base floorplan of $*"; exit 1; }
	@test -f $(call drop_netlist,$*) || $(MAKE) --no-print-directory drop-synth-$*
	$(MAKE) --no-print-directory $(foreach stage,floorplan place cts grt route final views,$(stage)-$*) \
		$(call drop_layout,$*)
	python3 scripts/check_floorplan.py --level $* --def build/$*/final-$(DROP)/$*.def --config flow/$*/config.mk \
		--base $(call drop_base_floorplan,$*) --routed
	$(if $(filter gated,$(DROP)),$(call gated_clock_check_bad,$*))

# Check the check on a bad input: the layout with one memory clock pin moved
# behind a clock gate must fail the floorplan check
gated_clock_check_bad = python3 scripts/gate_memory_clock.py build/$(1)/final-$(DROP)/$(1).def "*u_macro" \
	wclk > build/$(1)/final-$(DROP)/memory_behind_gate.def && \
	if python3 scripts/check_floorplan.py --level $(1) --def build/$(1)/final-$(DROP)/memory_behind_gate.def \
		--config flow/$(1)/config.mk --routed > build/$(1)/final-$(DROP)/memory_behind_gate.log; then \
		echo "FAIL: the floorplan check passed a memory clock pin behind a clock gate"; exit 1; \
	elif grep "behind the clock gate" build/$(1)/final-$(DROP)/memory_behind_gate.log; then \
		echo "the floorplan check failed on a memory clock pin behind a clock gate, as it must"; \
	else echo "FAIL: the floorplan check failed on the bad input for another reason"; exit 1; fi

drop-partitions: $(addprefix drop-layout-,link_port local_port)

# The top on the final drop's partition views, in the base's outline and pins
DROP_ROUTER = ROUTER_DIR=$(CURDIR)/build/router/layout-$(DROP) ROUTER_FINAL=$(CURDIR)/build/router/final-$(DROP) \
	PARTITION_SUFFIX=-$(DROP) ROUTER_NETLIST=$(call drop_netlist,router) \
	BASE_FLOORPLAN_DEF=$(CURDIR)/build/router/layout/results/asap7/router/base/2_floorplan.def \
	ROUTER_PICTURE=runs/pictures/router_route_$(DROP).png ROUTER_SIGNOFF=signoff/router_$(DROP_CONFIG).toml

drop-router:
	@test -f $(CURDIR)/build/router/layout/results/asap7/router/base/2_floorplan.def || \
		{ echo "FAIL: no base floorplan of the top"; exit 1; }
	@test -f $(call drop_netlist,router) || $(MAKE) --no-print-directory drop-synth-router
	$(MAKE) --no-print-directory layout-router final-router $(DROP_ROUTER)
	python3 scripts/check_floorplan.py --level router --def build/router/final-$(DROP)/router.def \
		--config flow/router/config.mk --lef build/link_port/final-$(DROP)/link_port.lef \
		--lef build/local_port/final-$(DROP)/local_port.lef \
		--base $(CURDIR)/build/router/layout/results/asap7/router/base/2_floorplan.def --routed

drop-flat-timing:
	$(MAKE) --no-print-directory -k flat-timing $(DROP_ROUTER) FLAT_DIR=build/router/flat-$(DROP)

drop-layout: drop-partitions drop-router

# Utilization of the final drop's partitions, held under 55% and 54%
drop-utilization:
	$(MAKE) --no-print-directory utilization UTILIZATION_VARIANT=$(DROP) UTILIZATION_SYNTH_DIR=$(DROP_DIR) \
		UTILIZATION_TARGET_link_port=55 UTILIZATION_TARGET_local_port=54 UTILIZATION_FLAGS=--at-most

# Hand-off views of the three revisions at every level: GDS, LEF, Liberty and
# SPEF of each corner, netlist, SDC and pin map. A revision's level is built
# where a view is missing, then every file is checked.
HANDOFF_LEVELS := link_port local_port router
HANDOFF_CORNERS := slow typical fast
handoff_files = $(1).gds $(1).lef $(1).v $(1).sdc $(1)_pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
handoff_dir = build/$(1)/final$(if $(filter-out base,$(2)),-$(2))
handoff_build_base = $(if $(filter router,$(1)),final-router,views-$(1))
handoff_build_$(DROP) = $(if $(filter router,$(1)),drop-router,drop-layout-$(1))
handoff_build_gated = $(if $(filter router,$(1)),gated-router,gated-layout-$(1))

.PHONY: handoff
handoff:
	@status=0; \
	$(foreach revision,base $(DROP) gated,$(foreach level,$(HANDOFF_LEVELS), \
		missing=0; for file in $(call handoff_files,$(level)); do \
			test -s $(call handoff_dir,$(level),$(revision))/$$file || missing=1; \
		done; \
		if [ $$missing -ne 0 ]; then \
			echo "handoff: building $(level) ($(revision))"; \
			$(MAKE) --no-print-directory $(call handoff_build_$(revision),$(level)) || status=1; \
		fi; \
		for file in $(call handoff_files,$(level)); do \
			test -s $(call handoff_dir,$(level),$(revision))/$$file || \
				{ echo "handoff: FAIL, no $(call handoff_dir,$(level),$(revision))/$$file"; status=1; }; \
		done; \
		echo "handoff: $(level) ($(revision)) in $(call handoff_dir,$(level),$(revision))";)) \
	exit $$status
