# Power and workload activity by register group

# The final drop's sign-off runs by default; the gated revision's with POWER_GROUPS_RUN=gated,
# or any three runs with POWER_GROUPS_RUNS
POWER_GROUPS_SIGNOFF ?= $(BUILD)/signoff
POWER_GROUPS_RUN ?= final
POWER_GROUPS_RUNS ?= $(foreach level,$(LEVELS),$(POWER_GROUPS_SIGNOFF)/$(level)_$(POWER_GROUPS_RUN))
POWER_GROUPS_ACTIVITY ?=
POWER_GROUPS_RST ?=
POWER_GROUPS_SOURCE ?= the sign-off runs $(POWER_GROUPS_RUNS)

# Sources of the bench for the activity: the final drop's copy, or another patched copy
ACTIVITY_SRC ?= $(BUILD)/final/src
ACTIVITY_NAME ?= $(notdir $(patsubst %/,%,$(dir $(ACTIVITY_SRC))))

.PHONY: power-groups power-groups-check group-activity

# Split each run's power by register group; the partitions' runs come first for the top
power-groups: power-groups-check
	python3 scripts/power_groups.py $(POWER_GROUPS_RUNS) \
	  $(if $(POWER_GROUPS_ACTIVITY),--activity $(POWER_GROUPS_ACTIVITY)) \
	  $(if $(POWER_GROUPS_RST),--rst $(POWER_GROUPS_RST) --source "$(POWER_GROUPS_SOURCE)")

# Check that the split fails on damaged input
power-groups-check:
	python3 scripts/power_groups.py --self-test

# Count each group's loads in the workload
group-activity:
	@test -f $(ACTIVITY_SRC)/rtl/router.sv || $(MAKE) --no-print-directory final-src
	bash scripts/group_activity.sh $(ACTIVITY_SRC) $(ACTIVITY_NAME)
