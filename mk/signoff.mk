# Whole rebuild and sign-off of every level

SIGNOFF_THREADS ?= 4

.PHONY: signoff signoff-partitions signoff-drop

# Build and sign off both partitions, each with its own whole run. The two
# partitions go side by side, each with its log in build/signoff.
SIGNOFF_FLAGS ?=
signoff-partition-%:
	@status=0; \
	echo "== $*: layout and views"; \
	$(MAKE) --no-print-directory floorplan-$* place-$* cts-$* grt-$* route-$* final-$* views-$* || status=1; \
	echo "== $*: sign-off"; \
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$* || status=1; \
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

# Rebuild every level from a clean build, sign each off, and run the project's own checks.
# Every step runs even after a failure, and the target fails if any step did.
signoff:
	@status=0; \
	echo "== synthesis"; $(MAKE) --no-print-directory synth || status=1; \
	echo "== cell counts"; $(MAKE) --no-print-directory cell-count || status=1; \
	echo "== four-state simulation"; $(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory signoff-partitions || status=1; \
	echo "== top: layout"; $(MAKE) --no-print-directory layout-router final-router || status=1; \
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
	signoff run signoff/router.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/router || status=1; \
	echo "== top: static drop with the partitions' current spread"; \
	$(MAKE) --no-print-directory ir-router || status=1; \
	echo "== utilization"; $(MAKE) --no-print-directory utilization || status=1; \
	$(MAKE) --no-print-directory signoff-drop || status=1; \
	echo "== SLVT share of the routed netlists"; $(MAKE) --no-print-directory slvt-routed || status=1; \
	echo "== equivalence of the routed netlists with the RTL"; $(MAKE) --no-print-directory equiv-routed || status=1; \
	echo "== power by component and memories against their estimates"; \
	$(MAKE) --no-print-directory power-split || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: some steps failed"; fi; \
	exit $$status

# A final drop partition: layout in the base's floorplan, views, sign-off
# and the buffer-read path with the bypass mux
signoff-drop-partition-%:
	@status=0; \
	echo "== final drop: $* layout, views and floorplan against the base"; \
	$(MAKE) --no-print-directory drop-layout-$* || status=1; \
	echo "== final drop: $* sign-off"; \
	signoff run signoff/$*_final.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$*_final || status=1; \
	echo "== final drop: $* buffer-read path with the bypass mux"; \
	$(MAKE) --no-print-directory bypass-$* FLOW_VARIANT=$(DROP) BYPASS_RESERVE_PS=0 || status=1; \
	exit $$status

# The final drop, built from the patched sources in the base's floorplans,
# after the base. Every step runs even after a failure.
signoff-drop:
	@status=0; \
	echo "== final drop: sources and synthesis"; \
	$(MAKE) --no-print-directory final-src drop-synth || status=1; \
	for level in link_port local_port; do \
		$(MAKE) --no-print-directory signoff-drop-partition-$$level > build/signoff/$${level}_final.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in link_port local_port; do cat build/signoff/$${level}_final.log; done; \
	echo "== final drop: utilization"; $(MAKE) --no-print-directory drop-utilization || status=1; \
	echo "== final drop: top layout and floorplan against the base"; \
	$(MAKE) --no-print-directory drop-router || status=1; \
	echo "== final drop: scan shift and capture"; \
	SCAN_SUFFIX=-$(DROP) SCAN_WORK=build/scan-$(DROP) $(MAKE) --no-print-directory scan-shift || status=1; \
	SCAN_SUFFIX=-$(DROP) SCAN_CAPTURE_WORK=build/scan-capture-$(DROP) $(MAKE) --no-print-directory scan-capture || status=1; \
	echo "== final drop: flat timing"; $(MAKE) --no-print-directory drop-flat-timing || status=1; \
	echo "== final drop: bump feed points"; \
	python3 scripts/bump_sources.py --def build/router/final-$(DROP)/router.def --toml signoff/router_final.toml \
		--check || status=1; \
	echo "== final drop: top sign-off"; \
	signoff run signoff/router_final.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/router_final || status=1; \
	echo "== final drop: static drop with the partitions' current spread"; \
	$(MAKE) --no-print-directory ir-router IR_ROUTER_LAYOUT=build/router/final-$(DROP) \
		IR_ROUTER_POWER=build/signoff/router_final/power/instances.tsv IR_ROUTER_SOURCES=signoff/router_final.toml \
		IR_ROUTER_DIR=build/ir-own/router_final IR_ROUTER_RECORD_SUFFIX=_final || status=1; \
	exit $$status
