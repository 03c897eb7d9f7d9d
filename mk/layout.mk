# Layout: floorplan and placement of each level

LAYOUT_LEVELS := link_port local_port router
LAYOUT_THREADS ?= 4
LAYOUT_VIEWER ?= openroad

# The placed database, with setup repaired after detailed placement
LAYOUT_PLACED := 3_place

# Cells the layout never adds. The platform's own list is replaced, so it
# is repeated here with the flops that have no scan twin. Its weak xp cells
# stay barred by family, except the HB delay cells: hold repair on the
# receive pins, which lag the receive tree's whole latency, takes several
# times as many buffers without them.
LAYOUT_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFLQN* SDFL*

# Fill with the filler cells of each threshold flavour alone: decap cells
# placed after routing can break spacing to the wires beside them. The
# platform adds its decap cells to any list that the settings give, so this
# one is passed on the command line.
LAYOUT_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

layout_dir = $(CURDIR)/build/$(1)/layout
layout_results = $(call layout_dir,$(1))/results/asap7/$(1)/$(or $(FLOW_VARIANT),base)
layout_partition_lefs = $(foreach level,link_port local_port,--lef $(call layout_dir,$(level))/results/asap7/$(level)/base/abstract/$(level).lef)
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call layout_dir,$(1)) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	FILL_CELLS='$(LAYOUT_FILL_CELLS)'

.PHONY: $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS)) \
	$(addprefix abstract-,link_port local_port)

# The top reads the placed partitions' abstracts
floorplan-router: abstract-link_port abstract-local_port

$(addprefix floorplan-,$(LAYOUT_LEVELS)): floorplan-%:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	$(call layout_flow,$*) do-yosys do-1_synth do-floorplan
	$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/export_def.tcl LAYOUT_STAGE=2_floorplan
	python3 scripts/start_def.py $(call layout_results,$*)/2_floorplan.def $(call layout_results,$*)/2_floorplan_start.def

$(addprefix place-,$(LAYOUT_LEVELS)): place-%:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	@test -f $(call layout_results,$*)/2_floorplan.odb || $(MAKE) --no-print-directory floorplan-$*
	$(call layout_flow,$*) do-place
	$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/export_def.tcl LAYOUT_STAGE=$(LAYOUT_PLACED)
	$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl LAYOUT_STAGE=$(LAYOUT_PLACED)
	$(call layout_flow,$*) run OPENROAD_EXE="$(LAYOUT_VIEWER) -gui" QT_QPA_PLATFORM=offscreen \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl LAYOUT_STAGE=$(LAYOUT_PLACED)
	python3 scripts/check_floorplan.py --level $* --def $(call layout_results,$*)/$(LAYOUT_PLACED).def \
		--config flow/$*/config.mk $(if $(filter router,$*),$(layout_partition_lefs))

# Abstract of a placed partition: LEF, and Liberty written one corner a session
$(addprefix abstract-,link_port local_port): abstract-%:
	@test -f $(call layout_results,$*)/$(LAYOUT_PLACED).odb || $(MAKE) --no-print-directory place-$*
	for corner in slow typical fast; do \
		$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl ABSTRACT_CORNER=$$corner \
			SDC_WITHOUT_DRIVERS=1 LAYOUT_STAGE=$(LAYOUT_PLACED) || exit 1; \
	done

# Floorplan and place every level, partitions first
.PHONY: floorplan place
floorplan: $(addprefix floorplan-,$(LAYOUT_LEVELS))
place: $(addprefix place-,$(LAYOUT_LEVELS))

# Clock tree, routing and the final layout of a partition, each stage
# started from the saved database of the stage before
PARTITIONS := link_port local_port
layout_final = $(CURDIR)/build/$(1)/final$(if $(filter-out base,$(FLOW_VARIANT)),-$(FLOW_VARIANT))

.PHONY: $(foreach stage,cts grt route final views bypass,$(addprefix $(stage)-,$(PARTITIONS)))

$(addprefix cts-,$(PARTITIONS)): cts-%:
	@test -f $(call layout_results,$*)/$(LAYOUT_PLACED).odb || $(MAKE) --no-print-directory place-$*
	$(call layout_flow,$*) do-cts
	$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl LAYOUT_STAGE=4_cts

$(addprefix grt-,$(PARTITIONS)): grt-%:
	@test -f $(call layout_results,$*)/4_cts.odb || $(MAKE) --no-print-directory cts-$*
	$(call layout_flow,$*) do-grt LAYOUT_STAGE=5_1_grt

# Detailed routing, then the slew repair of the nets behind the test pins
# (flow/scripts/route_slew_eco.tcl), which leaves the routed database as it
# was where no such net is over the limit
$(addprefix route-,$(PARTITIONS)): route-%:
	@test -f $(call layout_results,$*)/5_1_grt.odb || $(MAKE) --no-print-directory grt-$*
	$(call layout_flow,$*) do-5_2_route
	cp $(call layout_results,$*)/5_2_route.odb $(call layout_results,$*)/5_2_route_pre_eco.odb
	$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_slew_eco.tcl \
		RUN_LOG_NAME_STEM=5_2_route_slew_eco
	$(call layout_flow,$*) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and GDS, copied under the names sign-off reads
$(addprefix final-,$(PARTITIONS)): final-%:
	@test -f $(call layout_results,$*)/5_route.odb || $(MAKE) --no-print-directory route-$*
	$(call layout_flow,$*) do-finish
	$(call layout_flow,$*) do-gds
	$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl LAYOUT_STAGE=6_final
	mkdir -p $(call layout_final,$*)
	cp $(call layout_results,$*)/6_final.odb $(call layout_final,$*)/$*.odb
	cp $(call layout_results,$*)/6_final.def $(call layout_final,$*)/$*.def
	cp $(call layout_results,$*)/6_final.v $(call layout_final,$*)/$*.v
	klayout -zz -rd input=$(call layout_results,$*)/6_final.gds -rd output=$(call layout_final,$*)/$*.gds \
		-r $(CURDIR)/flow/scripts/gds_pins.py
	$(call layout_flow,$*) run OPENROAD_EXE="$(LAYOUT_VIEWER) -gui" QT_QPA_PLATFORM=offscreen \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl LAYOUT_STAGE=6_final

# Hand-off views of the final layout: abstract, Liberty and SPEF written
# one corner a session, the sign-off constraints and the pin map
$(addprefix views-,$(PARTITIONS)): views-%:
	@test -f $(call layout_final,$*)/$*.odb || $(MAKE) --no-print-directory final-$*
	for corner in slow typical fast; do \
		$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl ABSTRACT_CORNER=$$corner \
			SDC_WITHOUT_DRIVERS=1 LAYOUT_STAGE=6_final ABSTRACT_DIR=$(call layout_final,$*) \
			ABSTRACT_SDC=$(CURDIR)/constraints/$*.sdc || exit 1; \
	done
	cp constraints/$*.sdc $(call layout_final,$*)/$*.sdc
	$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/pin_map.tcl LAYOUT_STAGE=6_final \
		PIN_MAP=$(call layout_final,$*)/$*_pins.csv

# Reserve of the flit buffer read for the bypass mux, on the routed layout
BYPASS_RESERVE_PS ?= 100
$(addprefix bypass-,$(PARTITIONS)): bypass-%:
	@test -f $(call layout_final,$*)/$*.def || { echo "FAIL: no routed layout of $*"; exit 1; }
	$(call layout_flow,$*) run OPENROAD_EXE=$(LAYOUT_VIEWER) RUN_SCRIPT=$(CURDIR)/scripts/bypass_reserve.tcl \
		RUN_LOG_NAME_STEM=bypass_reserve BYPASS_DEF=$(call layout_final,$*)/$*.def \
		BYPASS_SPEF=$(call layout_final,$*)/$*_slow.spef BYPASS_SDC=$(CURDIR)/constraints/$*.sdc \
		BYPASS_RESERVE_PS=$(BYPASS_RESERVE_PS)
