# Transmit words at a core reset, in each revision's top-level testbench

.PHONY: transmit-reset-check transmit-reset-check-base transmit-reset-check-final transmit-reset-check-gated

# Each revision's bench with the transmit checker bound in, on its reset
# tests, and a copy without the transmit reset gate that must fail
transmit-reset-check-base:
	bash tests/reset/transmit_reset_check.sh base .

transmit-reset-check-final:
	test -f $(FINAL_SRC)/rtl/router.sv || $(MAKE) --no-print-directory final-src
	bash tests/reset/transmit_reset_check.sh final $(FINAL_SRC)

transmit-reset-check-gated:
	test -f $(GATED_SRC)/rtl/router.sv || $(MAKE) --no-print-directory gated-src
	bash tests/reset/transmit_reset_check.sh gated $(GATED_SRC)

transmit-reset-check:
	@status=0; \
	for revision in base final gated; do \
		$(MAKE) --no-print-directory transmit-reset-check-$$revision || status=1; \
	done; \
	exit $$status
