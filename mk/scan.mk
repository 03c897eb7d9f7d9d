# Scan shift and capture simulation

.PHONY: scan-shift scan-capture

# Shift a pattern through every chain of each level's routed netlist
scan-shift:
	bash scripts/scan_shift.sh

# Capture each clock domain of each level's routed netlist, against the kit's cell functions
scan-capture:
	bash scripts/scan_capture.sh $(if $(SCAN_SIMULATOR),--simulator $(SCAN_SIMULATOR)) $(SCAN_CAPTURE_OPTIONS)
