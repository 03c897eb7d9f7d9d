# Scan shift simulation

.PHONY: scan-shift

# Shift a pattern through every chain of each level's routed netlist
scan-shift:
	bash scripts/scan_shift.sh
