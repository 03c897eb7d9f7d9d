# Property checks by SBY

.PHONY: formal-lap formal-lap-traces formal-lap-cover

# Prove the lap check against the count check, and fail a broken copy
formal-lap:
	bash tests/formal/run_lap.sh proofs

# Rebuild the traces in which the lap check flags before or without the count check
formal-lap-traces:
	bash tests/formal/run_lap.sh traces

# Reach an alignment, a count error and a lap miss at a fixed phase
formal-lap-cover:
	bash tests/formal/run_lap.sh cover
