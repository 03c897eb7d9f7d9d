# Top layout, flat timing and sign-off

ROUTER_THREADS ?= 4
ROUTER_DIR ?= $(CURDIR)/build/router/layout
ROUTER_RESULTS := $(ROUTER_DIR)/results/asap7/router/base
ROUTER_REPORTS := $(ROUTER_DIR)/reports/asap7/router/base
ROUTER_LOGS := $(ROUTER_DIR)/logs/asap7/router/base
ROUTER_FINAL ?= $(CURDIR)/build/router/final
ROUTER_PICTURE ?= runs/pictures/router_route.png
ROUTER_SIGNOFF ?= signoff/router.toml

# Partitions' final views: build/LEVEL/final, with a suffix for the final drop
PARTITION_SUFFIX ?=
partition_dir = build/$(1)/final$(PARTITION_SUFFIX)

# Partition views for the whole run: final once both are written
ROUTER_PARTITIONS ?= $(if $(and $(wildcard $(call partition_dir,link_port)/link_port.lef),$(wildcard $(call partition_dir,local_port)/local_port.lef)),final,abstract)

router_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/router/config.mk WORK_HOME=$(ROUTER_DIR) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ROUTER_THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ROUTER_PARTITIONS=$(ROUTER_PARTITIONS) PARTITION_SUFFIX=$(PARTITION_SUFFIX) \
	$(if $(ROUTER_NETLIST),SYNTH_NETLIST_FILES=$(ROUTER_NETLIST)) $(if $(BASE_FLOORPLAN_DEF),BASE_FLOORPLAN_DEF=$(BASE_FLOORPLAN_DEF))

.PHONY: layout-router cts-router grt-router route-router eco-router finish-router final-router flat-timing signoff-router

# Whole top from the floorplan, on the partitions' final views
layout-router:
	@test "$(ROUTER_PARTITIONS)" = final || { echo "FAIL: the partitions' final views are not written"; exit 1; }
	$(call router_flow) do-yosys do-1_synth do-floorplan
	$(call router_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/export_def.tcl LAYOUT_STAGE=2_floorplan
	python3 scripts/start_def.py $(ROUTER_RESULTS)/2_floorplan.def $(ROUTER_RESULTS)/2_floorplan_start.def
	$(call router_flow) do-place
	$(call router_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/export_def.tcl LAYOUT_STAGE=3_place
	$(call router_flow) do-cts
	$(call router_flow) do-grt LAYOUT_STAGE=5_1_grt
	$(call router_flow) do-5_2_route
	$(MAKE) --no-print-directory eco-router
	$(call router_flow) do-5_3_fillcell do-5_route do-5_route.sdc

# Clock tree and repair after it
cts-router:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	@test -f $(ROUTER_RESULTS)/3_place.odb || { echo "no placed top: run make place-router"; exit 1; }
	@echo "top: clock tree on the partitions' $(ROUTER_PARTITIONS) views"
	$(call router_flow) do-cts

# Global routing with repair, then detailed routing and filler cells
grt-router:
	@test -f $(ROUTER_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory cts-router
	$(call router_flow) do-grt LAYOUT_STAGE=5_1_grt

route-router:
	@test -f $(ROUTER_RESULTS)/5_1_grt.odb || $(MAKE) --no-print-directory grt-router
	$(call router_flow) do-5_2_route
	$(MAKE) --no-print-directory eco-router
	$(call router_flow) do-5_3_fillcell do-5_route do-5_route.sdc

# Setup and hold repair on the routed and extracted top, with the repaired
# nets routed again. The router's own database is kept as
# 5_2_route_pre_eco.odb, and the repaired one takes its name, which the
# filler stage reads. The report reads the repaired layout in a session of
# its own, with the functional mode's constraints alone.
eco-router:
	@test -f $(ROUTER_RESULTS)/5_2_route.odb || { echo "no routed top: run make route-router"; exit 1; }
	@test -f $(ROUTER_RESULTS)/5_2_route.eco -a ! $(ROUTER_RESULTS)/5_2_route.odb -nt $(ROUTER_RESULTS)/5_2_route.eco || \
		cp $(ROUTER_RESULTS)/5_2_route.odb $(ROUTER_RESULTS)/5_2_route_pre_eco.odb
	rm -f $(ROUTER_RESULTS)/5_2_route.eco
	$(call router_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/router_route_eco.tcl LAYOUT_STAGE=5_2_route \
		> $(ROUTER_LOGS)/5_2_route_eco.log 2>&1 || { tail -20 $(ROUTER_LOGS)/5_2_route_eco.log; exit 1; }
	@grep -A2 '^route eco:' $(ROUTER_LOGS)/5_2_route_eco.log | grep -v '^--'
	cp $(ROUTER_RESULTS)/5_1_grt.sdc $(ROUTER_RESULTS)/5_2_route.sdc
	$(call router_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl LAYOUT_STAGE=5_2_route \
		> $(ROUTER_LOGS)/5_2_route_report.log 2>&1 || { tail -20 $(ROUTER_LOGS)/5_2_route_report.log; exit 1; }
	@head -3 $(ROUTER_REPORTS)/5_2_route_timing.rpt
	touch $(ROUTER_RESULTS)/5_2_route.eco

# Final database, netlist and the GDS merged with the partitions' layouts
finish-router:
	@test -f $(ROUTER_RESULTS)/5_route.odb || $(MAKE) --no-print-directory route-router
	@test "$(ROUTER_PARTITIONS)" = final || { echo "FAIL: the merge needs the partitions' final views"; exit 1; }
	$(call router_flow) do-finish
	$(call router_flow) do-gds
	$(call router_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl LAYOUT_STAGE=6_final

# Final files under the names sign-off reads, the views of the top, written
# one corner a session, its pin map and a picture of the routed layout
final-router:
	$(MAKE) --no-print-directory finish-router
	mkdir -p $(ROUTER_FINAL) runs/pictures
	cp $(ROUTER_RESULTS)/6_final.odb $(ROUTER_FINAL)/router.odb
	cp $(ROUTER_RESULTS)/6_final.def $(ROUTER_FINAL)/router.def
	cp $(ROUTER_RESULTS)/6_final.v $(ROUTER_FINAL)/router.v
	cp $(ROUTER_RESULTS)/6_final.gds $(ROUTER_FINAL)/router.gds
	for corner in slow typical fast; do \
		$(call router_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl ABSTRACT_CORNER=$$corner \
			SDC_WITHOUT_DRIVERS=1 LAYOUT_STAGE=6_final ABSTRACT_DIR=$(ROUTER_FINAL) \
			ABSTRACT_SDC=$(CURDIR)/constraints/router.sdc || exit 1; \
	done
	cp constraints/router.sdc $(ROUTER_FINAL)/router.sdc
	$(call router_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/pin_map.tcl LAYOUT_STAGE=6_final \
		PIN_MAP=$(ROUTER_FINAL)/router_pins.csv
	$(call router_flow) run OPENROAD_EXE="$(LAYOUT_VIEWER) -gui" QT_QPA_PLATFORM=offscreen \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl LAYOUT_STAGE=6_final
	cp $(ROUTER_REPORTS)/6_final.png $(ROUTER_PICTURE)
	signoff validate $(ROUTER_SIGNOFF)

# Flat timing of the routed levels, one session for each corner and mode.
# Each partition's netlist and SPEF are read under every instance of it.
FLAT_CORNERS := slow fast
FLAT_MODES := func shift capture
FLAT_DIR := build/router/flat
FLAT_EXE ?= sta -no_splash -exit
flat_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_lib_tag = $(if $(filter slow,$(1)),SS,FF)
flat_libs = $(foreach vt,R L SL,$(foreach part,AO_$(vt)VT_$(call flat_lib_tag,$(1))_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_$(call flat_lib_tag,$(1))_nldm_220122.lib.gz OA_$(vt)VT_$(call flat_lib_tag,$(1))_nldm_211120.lib.gz \
	SEQ_$(vt)VT_$(call flat_lib_tag,$(1))_nldm_220123.lib SIMPLE_$(vt)VT_$(call flat_lib_tag,$(1))_nldm_211120.lib.gz,\
	$(flat_lib_dir)/asap7sc7p5t_$(part))) \
	$(foreach memory,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34,$(flat_lib_dir)/$(memory).lib)
flat_spef = $(ROUTER_FINAL)/router_$(1).spef \
	$(foreach link,0 1 2 3,u_link$(link) $(call partition_dir,link_port)/link_port_$(1).spef) \
	u_local $(call partition_dir,local_port)/local_port_$(1).spef

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(addprefix $(corner)-,$(FLAT_MODES)))

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt) | grep '^flat timing:'
	@echo "flat timing: every corner and mode met"

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: $* in $(FLAT_DIR)/$*.log"
	@FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) \
	FLAT_LIBERTY="$(call flat_libs,$(word 1,$(subst -, ,$*)))" \
	FLAT_NETLISTS="$(ROUTER_FINAL)/router.v $(call partition_dir,link_port)/link_port.v $(call partition_dir,local_port)/local_port.v" \
	FLAT_SPEF="$(call flat_spef,$(word 1,$(subst -, ,$*)))" \
	FLAT_SDC=constraints/router.sdc FLAT_REPORT=$(FLAT_DIR)/$*.rpt \
	$(FLAT_EXE) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || { tail -5 $(FLAT_DIR)/$*.log; exit 1; }
	@grep '^flat timing:' $(FLAT_DIR)/$*.log

# Sign-off of the top, which needs each partition's own whole run
signoff-router:
	@for level in link_port local_port; do \
		grep -q '"verdict": *"PASS"' build/signoff/$$level/report.json 2>/dev/null || \
			echo "note: no passing whole run of $$level in build/signoff/$$level"; \
	done
	signoff run signoff/router.toml -j 4 --out build/signoff/router

# Pictures of the release's layouts in runs/pictures: each partition placed
# and routed, the top placed, and the tops routed, which final-router and
# drop-router write themselves
.PHONY: pictures
pictures:
	@for level in link_port local_port; do \
		for stage in 3_place:place 6_final:route; do \
			picture=build/$$level/layout/reports/asap7/$$level/base/$${stage%%:*}.png; \
			test -f $$picture || { echo "FAIL: no picture $$picture"; exit 1; }; \
			cp $$picture runs/pictures/$${level}_$${stage##*:}.png; \
			echo "pictures: $$picture -> runs/pictures/$${level}_$${stage##*:}.png"; \
		done; \
	done
	$(call router_flow) run OPENROAD_EXE="$(LAYOUT_VIEWER) -gui" QT_QPA_PLATFORM=offscreen \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl LAYOUT_STAGE=3_place
	cp $(ROUTER_REPORTS)/3_place.png runs/pictures/router_place.png
	@echo "pictures: $(ROUTER_REPORTS)/3_place.png -> runs/pictures/router_place.png"
