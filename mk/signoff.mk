# Whole rebuild and sign-off of every level of the three revisions

SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=

# Sign-off runs take a job slot each, so that no more than SIGNOFF_SLOTS of
# them run at once whatever the revisions do side by side
SIGNOFF_SLOTS ?= 4
SIGNOFF_RUN = bash scripts/job_slot.sh build/signoff/slots $(SIGNOFF_SLOTS) signoff run

# Markers that the base's run leaves for the derivatives, which start from
# the base's floorplans
BASE_TOP_DONE = build/signoff/base-top.done
BASE_FINISHED = build/signoff/base.finished

.PHONY: signoff signoff-base signoff-partitions signoff-drop signoff-gated gated-function-checks

# Build and sign off one partition of the base from its floorplan, which
# the whole run makes first
signoff-partition-%:
	@status=0; \
	echo "== $*: layout and views"; \
	$(MAKE) --no-print-directory $(if $(SIGNOFF_FLOORPLANS_MADE),,floorplan-$*) place-$* cts-$* grt-$* route-$* \
		final-$* views-$* || status=1; \
	echo "== $*: sign-off"; \
	$(SIGNOFF_RUN) signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$* || status=1; \
	echo "== $*: buffer-read reserve"; \
	$(MAKE) --no-print-directory bypass-$* || status=1; \
	exit $$status

signoff-partitions:
	@mkdir -p build/signoff
	@status=0; \
	for level in link_port local_port; do \
		$(MAKE) --no-print-directory signoff-partition-$$level > build/signoff/$$level.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in link_port local_port; do cat build/signoff/$$level.log; done; \
	exit $$status

# The base: partitions, top, the project's own checks and sign-off. It
# marks when the top's layout is written, which the derivatives' tops wait for.
signoff-base:
	@status=0; \
	$(MAKE) --no-print-directory signoff-partitions || status=1; \
	echo "== top: layout"; $(MAKE) --no-print-directory layout-router final-router || status=1; \
	touch $(BASE_TOP_DONE); \
	echo "== top: floorplan and scan check"; \
	python3 scripts/check_floorplan.py --level router --def build/router/final/router.def \
		--config flow/router/config.mk --lef build/link_port/final/link_port.lef \
		--lef build/local_port/final/local_port.lef || status=1; \
	echo "== scan shift of every chain"; $(MAKE) --no-print-directory scan-shift || status=1; \
	echo "== scan capture of every clock domain"; $(MAKE) --no-print-directory scan-capture || status=1; \
	echo "== top: flat timing"; $(MAKE) --no-print-directory -k flat-timing || status=1; \
	echo "== top: bump feed points"; \
	python3 scripts/bump_sources.py --def build/router/final/router.def --toml signoff/router.toml --check || status=1; \
	echo "== top: sign-off"; \
	$(SIGNOFF_RUN) signoff/router.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/router || status=1; \
	echo "== top: static drop with the partitions' current spread"; \
	$(MAKE) --no-print-directory ir-router || status=1; \
	echo "== utilization"; $(MAKE) --no-print-directory utilization || status=1; \
	touch $(BASE_FINISHED); \
	exit $$status

# Rebuild every level of the three revisions from a clean build, sign each
# off, and run the project's own checks. The base, the final drop and the
# gated revision run side by side after synthesis and the base's partition
# floorplans, with the gated revision's function checks and the transmit
# reset check of every revision beside them, each with its log in
# build/signoff. Every step runs even after
# a failure, and the target fails if any step did.
signoff:
	@mkdir -p build/signoff
	@status=0; \
	rm -f $(BASE_TOP_DONE) $(BASE_FINISHED); \
	echo "== synthesis"; $(MAKE) --no-print-directory synth || status=1; \
	echo "== final drop and gated revision: sources"; $(MAKE) --no-print-directory final-src gated-src || status=1; \
	echo "== cell counts"; $(MAKE) --no-print-directory cell-count || status=1; \
	echo "== four-state simulation"; $(MAKE) --no-print-directory fourstate || status=1; \
	echo "== the base's partition floorplans"; \
	$(MAKE) --no-print-directory floorplan-link_port floorplan-local_port || status=1; \
	echo "== three revisions side by side: logs in build/signoff/base.log, final.log and gated.log"; \
	$(MAKE) --no-print-directory signoff-base SIGNOFF_FLOORPLANS_MADE=1 > build/signoff/base.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-drop SIGNOFF_WAIT_BASE=1 > build/signoff/final.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-gated SIGNOFF_WAIT_BASE=1 > build/signoff/gated.log 2>&1 & \
	$(MAKE) --no-print-directory gated-function-checks > build/signoff/gated-checks.log 2>&1 & \
	$(MAKE) --no-print-directory transmit-reset-check > build/signoff/reset-check.log 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for revision in base final gated gated-checks reset-check; do cat build/signoff/$$revision.log; done; \
	echo "== SLVT share of the routed netlists"; $(MAKE) --no-print-directory slvt-routed || status=1; \
	echo "== equivalence of the routed netlists with the RTL"; $(MAKE) --no-print-directory equiv-routed || status=1; \
	echo "== power by component and memories against their estimates"; \
	$(MAKE) --no-print-directory power-split || status=1; \
	echo "== power by register group, final drop and gated revision"; \
	$(MAKE) --no-print-directory power-groups || status=1; \
	$(MAKE) --no-print-directory power-groups POWER_GROUPS_RUN=gated || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: some steps failed"; fi; \
	exit $$status

# A derivative's partition: layout in the base's floorplan, views, sign-off
# and the buffer-read path with the bypass mux
signoff-drop-partition-%:
	@status=0; \
	echo "== revision $(DROP_CONFIG): $* layout, views and floorplan against the base"; \
	$(MAKE) --no-print-directory drop-layout-$* || status=1; \
	echo "== revision $(DROP_CONFIG): $* sign-off"; \
	$(SIGNOFF_RUN) signoff/$*_$(DROP_CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out build/signoff/$*_$(DROP_CONFIG) || status=1; \
	echo "== revision $(DROP_CONFIG): $* buffer-read path with the bypass mux"; \
	$(MAKE) --no-print-directory bypass-$* FLOW_VARIANT=$(DROP) BYPASS_RESERVE_PS=0 || status=1; \
	exit $$status

# A derivative of the base (the final drop, or the gated revision with the
# variables of GATED), from its patched sources in the base's floorplans.
# Its top waits for the base's top layout, whose floorplan it starts from.
# Every step runs even after a failure.
signoff-drop:
	@mkdir -p build/signoff
	@status=0; \
	echo "== revision $(DROP_CONFIG): sources and synthesis"; \
	test -f $(DROP_DIR)/src/rtl/router.sv || $(MAKE) --no-print-directory $(DROP_SOURCES) || status=1; \
	$(MAKE) --no-print-directory drop-synth || status=1; \
	echo "== revision $(DROP_CONFIG): four-state simulation"; \
	FOURSTATE_WORK=build/fourstate-$(DROP) bash tools/fourstate.sh $(DROP_DIR)/src/rtl || status=1; \
	for level in link_port local_port; do \
		$(MAKE) --no-print-directory signoff-drop-partition-$$level > build/signoff/$${level}_$(DROP_CONFIG).log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in link_port local_port; do cat build/signoff/$${level}_$(DROP_CONFIG).log; done; \
	echo "== revision $(DROP_CONFIG): utilization"; $(MAKE) --no-print-directory drop-utilization || status=1; \
	if [ -n "$(SIGNOFF_WAIT_BASE)" ]; then \
		echo "== revision $(DROP_CONFIG): waiting for the base's top layout"; \
		waited=0; \
		while [ ! -f $(BASE_TOP_DONE) ] && [ ! -f $(BASE_FINISHED) ] && [ $$waited -lt 14400 ]; do \
			sleep 30; waited=$$((waited + 30)); \
		done; \
		test -f $(BASE_TOP_DONE) || { echo "FAIL: the base's top layout was not written"; status=1; }; \
	fi; \
	echo "== revision $(DROP_CONFIG): top layout and floorplan against the base"; \
	$(MAKE) --no-print-directory drop-router || status=1; \
	echo "== revision $(DROP_CONFIG): scan shift and capture"; \
	SCAN_SUFFIX=-$(DROP) SCAN_WORK=build/scan-$(DROP) $(MAKE) --no-print-directory scan-shift || status=1; \
	SCAN_SUFFIX=-$(DROP) SCAN_CAPTURE_WORK=build/scan-capture-$(DROP) $(MAKE) --no-print-directory scan-capture || status=1; \
	$(if $(filter gated,$(DROP)),echo "== revision $(DROP_CONFIG): scan checks on faulty copies of the gated link port"; \
	$(MAKE) --no-print-directory scan-shift-bad scan-capture-bad || status=1;) \
	echo "== revision $(DROP_CONFIG): flat timing"; $(MAKE) --no-print-directory drop-flat-timing || status=1; \
	echo "== revision $(DROP_CONFIG): bump feed points"; \
	python3 scripts/bump_sources.py --def build/router/final-$(DROP)/router.def \
		--toml signoff/router_$(DROP_CONFIG).toml --check || status=1; \
	echo "== revision $(DROP_CONFIG): top sign-off"; \
	$(SIGNOFF_RUN) signoff/router_$(DROP_CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out build/signoff/router_$(DROP_CONFIG) || status=1; \
	echo "== revision $(DROP_CONFIG): static drop with the partitions' current spread"; \
	$(MAKE) --no-print-directory ir-router IR_ROUTER_LAYOUT=build/router/final-$(DROP) \
		IR_ROUTER_POWER=build/signoff/router_$(DROP_CONFIG)/power/instances.tsv \
		IR_ROUTER_SOURCES=signoff/router_$(DROP_CONFIG).toml \
		IR_ROUTER_DIR=build/ir-own/router_$(DROP_CONFIG) IR_ROUTER_RECORD_SUFFIX=_$(DROP_CONFIG) || status=1; \
	exit $$status

# The gated revision, by the same steps
signoff-gated:
	$(MAKE) --no-print-directory signoff-drop $(GATED)

# The gated revision's own function checks: unit benches on its sources,
# held registers against ungated copies on every bench run, gate enables
# known after reset in four states, and the receive reset holding the
# FIFO entries, with the copy that breaks it
gated-function-checks:
	@status=0; \
	echo "== gated revision: unit benches"; $(MAKE) --no-print-directory gated-unit || status=1; \
	echo "== gated revision: held registers"; $(MAKE) --no-print-directory gated-held || status=1; \
	echo "== gated revision: gate enables in four states"; $(MAKE) --no-print-directory gated-fourstate || status=1; \
	echo "== gated revision: receive reset and the FIFO entries"; \
	bash tests/gating/receive_reset_check.sh $(GATED_SRC) || status=1; \
	exit $$status
