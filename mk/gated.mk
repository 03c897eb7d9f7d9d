# Gated revision: the final drop with clock gating, built by the final
# drop's targets from its own sources, netlists and configurations

GATED := DROP=gated DROP_DIR=build/gated DROP_CONFIG=gated DROP_SOURCES=gated-src

.PHONY: gated-synth gated-partitions gated-router gated-flat-timing gated-utilization gated-layout \
	$(addprefix gated-synth-,$(DROP_LEVELS)) $(addprefix gated-layout-,link_port local_port)

gated-synth $(addprefix gated-synth-,$(DROP_LEVELS)) gated-partitions gated-router gated-flat-timing \
gated-utilization gated-layout $(addprefix gated-layout-,link_port local_port): gated-%:
	$(MAKE) --no-print-directory drop-$* $(GATED)
