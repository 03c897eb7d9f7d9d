# Layout: floorplan and placement of each level

LAYOUT_LEVELS := link_port local_port router
LAYOUT_THREADS ?= 4
LAYOUT_VIEWER ?= openroad

# The placed database, with setup repaired after detailed placement
LAYOUT_PLACED := 3_place

# Cells the layout never adds. The platform's own list is replaced, so it
# is repeated here with the flops that have no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFLQN* SDFL*

layout_dir = $(CURDIR)/build/$(1)/layout
layout_results = $(call layout_dir,$(1))/results/asap7/$(1)/$(or $(FLOW_VARIANT),base)
layout_partition_lefs = $(foreach level,link_port local_port,--lef $(call layout_dir,$(level))/results/asap7/$(level)/base/abstract/$(level).lef)
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call layout_dir,$(1)) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

.PHONY: $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS)) \
	$(addprefix abstract-,link_port local_port)

# The top reads the placed partitions' abstracts
floorplan-router: abstract-link_port abstract-local_port

$(addprefix floorplan-,$(LAYOUT_LEVELS)): floorplan-%:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	$(call layout_flow,$*) do-yosys do-1_synth do-floorplan
	$(call layout_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/export_def.tcl LAYOUT_STAGE=2_floorplan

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
