# Scan shift and capture simulation

.PHONY: scan-shift scan-capture scan-shift-bad scan-capture-bad

# Shift a pattern through every chain of each level's routed netlist
scan-shift:
	bash scripts/scan_shift.sh

# Capture each clock domain of each level's routed netlist, against the kit's cell functions
scan-capture:
	bash scripts/scan_capture.sh $(if $(SCAN_SIMULATOR),--simulator $(SCAN_SIMULATOR)) $(SCAN_CAPTURE_OPTIONS)

# Expect each check to fail on faulty copies of the gated link port
scan-shift-bad:
	bash tests/scan/bad_inputs.sh shift

scan-capture-bad:
	SCAN_SIMULATOR=$(SCAN_SIMULATOR) bash tests/scan/bad_inputs.sh capture
