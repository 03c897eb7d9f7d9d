# Final drop and gated revision sources

FINAL_SRC ?= $(BUILD)/final/src
FINAL_PATCHES ?= eco/bypass_rtl.patch eco/bypass_tb.patch
GATED_SRC ?= $(BUILD)/gated/src
GATED_PATCHES ?= $(FINAL_PATCHES) eco/gating_rtl.patch eco/gating_tb.patch

.PHONY: final-src gated-src

# Copy the base and apply each patch without fuzz, checking it before it touches the copy
final-src:
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -a rtl tb designs tests model $(FINAL_SRC)/
	@for patch in $(FINAL_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(FINAL_SRC) -p1 --fuzz=0 --batch --dry-run --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
		patch -d $(FINAL_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@echo "final drop sources in $(FINAL_SRC)"

# Gated revision: the final drop's patches, then the clock gating's
gated-src:
	$(MAKE) --no-print-directory final-src FINAL_SRC=$(GATED_SRC) FINAL_PATCHES="$(GATED_PATCHES)"
