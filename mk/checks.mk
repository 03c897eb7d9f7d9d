# Project checks beside sign-off

ifndef EQUIV_SCRIPT
include tools/flow.mk
endif

.PHONY: fourstate equiv-place-link_port cell-count utilization ir-router slvt-routed equiv-routed power-split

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

# Count each level's synthesized cells by kind, against its planned size
CELL_COUNT_LEVELS = link_port local_port router

cell-count: $(foreach level,$(CELL_COUNT_LEVELS),build/$(level)/synth/$(level).v)
	@for level in $(CELL_COUNT_LEVELS); do \
		python3 scripts/cell_count.py build/$$level/synth/$$level.v || exit 1; \
	done

# Utilization of each partition by the specification's measure, with the
# placed and routed figures beside it
UTILIZATION_VARIANT ?= base
UTILIZATION_TARGET_link_port ?= 51
UTILIZATION_TARGET_local_port ?= 50
utilization_results = build/$(1)/layout/results/asap7/$(1)/$(UTILIZATION_VARIANT)

utilization:
	$(foreach level,link_port local_port,python3 scripts/utilization.py --level $(level) \
		--config flow/$(level)/config.mk --synth $(or $(UTILIZATION_SYNTH_DIR),build)/$(level)/synth/$(level).v \
		--placed $(call utilization_results,$(level))/3_place.def \
		--routed $(call utilization_results,$(level))/6_final.def \
		--target $(UTILIZATION_TARGET_$(level)) $(UTILIZATION_FLAGS) &&) true

# Prove each level's routed netlist equal to its RTL, in every revision,
# with scan_en held at 0 and scan_out left out. Sign-off's own comparison
# with the RTL leaves the parity networks' registers to random cycles. The
# final drop's link port netlist is also compared with the base's RTL, and the
# gated revision's with the final drop's,
# which the check must find different.
EQUIV_ROUTED_LEVELS ?= link_port local_port router

equiv-routed:
	@status=0; \
	for level in $(EQUIV_ROUTED_LEVELS); do \
		echo "equivalence of the routed $$level"; \
		EQUIV_REMOVE_PORTS=scan_out LIB_DIR=$(SYNTH_LIB_DIR) $(EQUIV_SCRIPT) $$level \
			build/$$level/final/$$level.v build/$$level/equiv_routed || status=1; \
		echo "equivalence of the final drop's routed $$level"; \
		EQUIV_SYNTH_DIR=$(DROP_DIR)/$$level/synth EQUIV_REMOVE_PORTS=scan_out LIB_DIR=$(SYNTH_LIB_DIR) \
			$(EQUIV_SCRIPT) $$level build/$$level/final-$(DROP)/$$level.v build/$$level/equiv_routed-$(DROP) || status=1; \
		echo "equivalence of the gated revision's routed $$level"; \
		EQUIV_SYNTH_DIR=build/gated/$$level/synth EQUIV_REMOVE_PORTS=scan_out LIB_DIR=$(SYNTH_LIB_DIR) \
			$(EQUIV_SCRIPT) $$level build/$$level/final-gated/$$level.v build/$$level/equiv_routed-gated || status=1; \
	done; \
	echo "comparing the final drop's routed link port with the base's RTL, which must differ"; \
	if EQUIV_REMOVE_PORTS=scan_out LIB_DIR=$(SYNTH_LIB_DIR) $(EQUIV_SCRIPT) link_port \
		build/link_port/final-$(DROP)/link_port.v build/link_port/equiv_routed_crossed; then \
		echo "FAIL: the final drop's link port was proved equal to the base's RTL"; status=1; \
	fi; \
	echo "comparing the gated revision's routed link port with the final drop's RTL, which must differ"; \
	if EQUIV_SYNTH_DIR=$(DROP_DIR)/link_port/synth EQUIV_REMOVE_PORTS=scan_out LIB_DIR=$(SYNTH_LIB_DIR) $(EQUIV_SCRIPT) \
		link_port build/link_port/final-gated/link_port.v build/link_port/equiv_routed_gated_crossed; then \
		echo "FAIL: the gated revision's link port was proved equal to the final drop's RTL"; status=1; \
	fi; \
	exit $$status

# Power of each level's sign-off run by component, each memory against
# the specification's estimate, and the static drop per rail
POWER_SPLIT_RUNS ?= link_port local_port router link_port_final local_port_final router_final \
	link_port_gated local_port_gated router_gated

power-split:
	python3 scripts/power_split.py $(addprefix build/signoff/,$(POWER_SPLIT_RUNS))

# SLVT share of each level's routed netlist, every revision. The layout's
# repair chooses among all three flavours, so the synthesized share says
# little about the signed-off one. The link port is also counted against a
# limit of 0.1%, which the check must fail, to show that it can.
SLVT_ROUTED_LEVELS ?= link_port local_port router
SLVT_ROUTED_VARIANTS ?= final final-$(DROP) final-gated

slvt-routed:
	@status=0; \
	for variant in $(SLVT_ROUTED_VARIANTS); do \
		for level in $(SLVT_ROUTED_LEVELS); do \
			python3 scripts/slvt_share.py build/$$level/$$variant/$$level.v || status=1; \
		done; \
	done; \
	echo "Counting the link port against a 0.1% limit, which must fail"; \
	if python3 scripts/slvt_share.py build/link_port/final/link_port.v --limit 0.1; then \
		echo "FAIL: the SLVT count passed a limit that the netlist exceeds"; status=1; \
	fi; \
	exit $$status

# Static IR drop of the top, with each partition's power spread evenly over
# the vias where the top's M6 straps join its M5 supply straps. Set
# IR_ROUTER_LOADS=lumped to put it on the partition instance instead.
IR_ROUTER_LAYOUT ?= build/router/final
IR_ROUTER_POWER ?= build/signoff/router/power/instances.tsv
IR_ROUTER_RECORD ?= runs/signoff.csv
IR_ROUTER_SOURCES ?= signoff/router.toml
IR_ROUTER_LOADS ?= distributed
IR_ROUTER_DIR ?= build/ir-own/router

ir-router:
	@mkdir -p $(IR_ROUTER_DIR)
	@echo "ir distributed: log in $(IR_ROUTER_DIR)/ir.log"
	@IR_LAYOUT=$(IR_ROUTER_LAYOUT) IR_POWER=$(IR_ROUTER_POWER) IR_RECORD=$(IR_ROUTER_RECORD) \
	  IR_RECORD_SUFFIX=$(IR_ROUTER_RECORD_SUFFIX) \
	  IR_SOURCES=$(IR_ROUTER_SOURCES) IR_LOADS=$(IR_ROUTER_LOADS) IR_OUT=$(IR_ROUTER_DIR) \
	  $(OPENROAD_EXE) -threads 4 -no_init -exit scripts/ir_distributed.tcl > $(IR_ROUTER_DIR)/ir.log 2>&1; \
	  status=$$?; grep -E '^(ir distributed|FAIL)' $(IR_ROUTER_DIR)/ir.log; \
	  test $$status -eq 0 && grep -q '^ir distributed: PASS' $(IR_ROUTER_DIR)/ir.log || \
	  { echo "FAIL: ir-router (exit $$status)"; exit 1; }

# Equivalence of the mutants that no output can show with the RTL, and one
# that a test catches, which must come out different. The parser's mutant
# is proved on the whole top. The idle-write mutants are proved unit by
# unit (tests/formal/masked_views.sv): each flit buffer with its crossbar
# data masked by its valid bit equals its mutant, and the crossbar, the link
# transmit and the ejection buffer are the same, both ways round, whether the
# data that they take is masked or not. Two checks of these must find a
# difference: the flag mutant that the bench catches, and the crossbar
# without its output masks.
EQUIV_MUTANTS_EQUAL ?= parser_data22
EQUIV_MUTANTS_DIFFERENT ?= buffer_fixed_flag
EQUIV_UNITS_EQUAL ?= buffer_word2 buffer_word3 crossbar_input0 crossbar_input0_back transmit_input \
	transmit_input_back ejection_input ejection_input_back
EQUIV_UNITS_DIFFERENT ?= buffer_fixed_flag crossbar_bare

.PHONY: equiv-mutants
equiv-mutants:
	@mkdir -p build; status=0; \
	for name in $(EQUIV_MUTANTS_EQUAL); do \
		LIB_DIR=$(SYNTH_LIB_DIR) bash $(EQUIV_MUTANT_SCRIPT) $$name > build/equiv-mutant-$$name.log 2>&1; rc=$$?; \
		if [ $$rc -eq 0 ]; then echo "PASS: $$name proved equal"; else echo "FAIL: $$name not proved equal (exit $$rc)"; status=1; fi; \
	done; \
	for name in $(EQUIV_MUTANTS_DIFFERENT); do \
		LIB_DIR=$(SYNTH_LIB_DIR) bash $(EQUIV_MUTANT_SCRIPT) $$name > build/equiv-mutant-$$name.log 2>&1; rc=$$?; \
		if [ $$rc -eq 1 ]; then echo "PASS: $$name shown different"; else echo "FAIL: $$name not shown different (exit $$rc)"; status=1; fi; \
	done; \
	for name in $(EQUIV_UNITS_EQUAL); do \
		LIB_DIR=$(SYNTH_LIB_DIR) bash $(EQUIV_UNIT_SCRIPT) $$name > build/equiv-unit-$$name.log 2>&1; rc=$$?; \
		if [ $$rc -eq 0 ]; then echo "PASS: unit step $$name proved equal"; else echo "FAIL: unit step $$name not proved equal (exit $$rc)"; status=1; fi; \
	done; \
	for name in $(EQUIV_UNITS_DIFFERENT); do \
		LIB_DIR=$(SYNTH_LIB_DIR) bash $(EQUIV_UNIT_SCRIPT) $$name > build/equiv-unit-$$name.log 2>&1; rc=$$?; \
		if [ $$rc -eq 1 ]; then echo "PASS: unit step $$name shown different"; else echo "FAIL: unit step $$name not shown different (exit $$rc)"; status=1; fi; \
	done; \
	exit $$status
