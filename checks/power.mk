# IDLE AGAINST FULL-LOAD POWER
# Each level's power check runs on both workloads, then the script sums
# standard-cell power over the top and its partition copies. The full-load
# runs keep each configuration's default workload, which POWER_FULL_WORKLOAD
# must name, or the script fails on the mismatch.
POWER_LIMIT := 15
POWER_IDLE_WORKLOAD := +test=idle +seed=2
POWER_FULL_WORKLOAD := +test=workload +seed=1
POWER_PARTITIONS := xfb_slice:4,xfb_packer:1
POWER_LEVELS := xfb_slice xfb_packer xfb_top
POWER_RUN_JOBS := 4
POWER_RUN_TIMEOUT ?= 7200
POWER_ARGS = --top xfb_top --partitions $(POWER_PARTITIONS) --macros "$(CHECK_SRAMS)" \
  --idle-workload "$(POWER_IDLE_WORKLOAD)" --full-workload "$(POWER_FULL_WORKLOAD)" --limit $(POWER_LIMIT)

# The script reads the runs as they stand, so a missing or failed run fails it.
define power_share
@mkdir -p $(BUILD)/checks/power
@log=$(BUILD)/checks/power/share.log; \
timeout $(OWN_CHECK_TIMEOUT) $(PYTHON) checks/power_share.py --idle $(BUILD)/power/idle --full $(BUILD)/power/full \
  $(POWER_ARGS) < /dev/null > $$log 2>&1; \
grep -E '^(PASS|FAIL|note)' $$log; \
if ! grep -qE '^(PASS|FAIL): ' $$log; then tail -n 20 $$log; echo "FAIL: $$log has no summary line"; exit 1; fi; \
sh checks/pending.sh $$log power
endef

# Both runs of a level go side by side and the levels one after another, so
# that no more than two runs share the machine.
.PHONY: check-power check-power-share
check-power:
	@mkdir -p $(BUILD)/checks/power
	@for level in $(POWER_LEVELS); do \
	  start=$$(date +%s); \
	  timeout $(POWER_RUN_TIMEOUT) $(SIGNOFF) run signoff/$$level.toml --only power -D "workload=$(POWER_IDLE_WORKLOAD)" \
	    --out $(BUILD)/power/idle/$$level -j $(POWER_RUN_JOBS) < /dev/null > $(BUILD)/checks/power/idle_$$level.log 2>&1 & \
	  timeout $(POWER_RUN_TIMEOUT) $(SIGNOFF) run signoff/$$level.toml --only power \
	    --out $(BUILD)/power/full/$$level -j $(POWER_RUN_JOBS) < /dev/null > $(BUILD)/checks/power/full_$$level.log 2>&1 & \
	  wait; \
	  echo "power runs of $$level: $$(( $$(date +%s) - start )) s"; \
	done
	$(power_share)

check-power-share:
	$(power_share)

# The script alone on damaged copies of the runs and on a hand-made top
.PHONY: check-power-cases
check-power-cases:
	@BUILD=$(BUILD) PYTHON=$(PYTHON) POWER_MACROS="$(CHECK_SRAMS)" POWER_PARTITIONS=$(POWER_PARTITIONS) \
	POWER_IDLE_WORKLOAD="$(POWER_IDLE_WORKLOAD)" POWER_FULL_WORKLOAD="$(POWER_FULL_WORKLOAD)" POWER_LIMIT=$(POWER_LIMIT) \
	sh tests/cases/power/run_cases.sh
