# FLAT TIMING AND SKEW ACROSS THE HIERARCHY
# One timer session for each mode and corner reads every level's routed
# netlist and SPEF, with the partitions linked as modules. Setup is judged at
# the slow corner, hold at both, and skew over every clk register and SRAM
# clock pin at both.
FLAT_STA ?= sta
FLAT_THREADS ?= 4
FLAT_JOBS ?= 4
FLAT_TIMEOUT ?= 2400
FLAT_SKEW_LIMIT := 100
FLAT_DIR := $(BUILD)/checks/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# Routed results are only read here and never rebuilt, so a missing file
# fails the check. The top's SPEF is always required.
FLAT_TOP_NETLIST ?= $(BUILD)/xfb_top/pnr/final.v
FLAT_TOP_SPEF ?= $(BUILD)/xfb_top/pnr/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/xfb_slice/pnr/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/xfb_slice/pnr/final.spef
FLAT_PACKER_NETLIST ?= $(BUILD)/xfb_packer/pnr/final.v
FLAT_PACKER_SPEF ?= $(BUILD)/xfb_packer/pnr/final.spef
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_SKIP_TOP_SPEF=0 \
  FLAT_SDC=constraints/xfb_top.sdc FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_PACKER_NETLIST=$(FLAT_PACKER_NETLIST) FLAT_PACKER_SPEF=$(FLAT_PACKER_SPEF)
FLAT_RUN = timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl

# A session writes its log and always succeeds, so that the others go on. An
# exit other than the script's own 0 or 1 (124 is the time limit) is added to
# the log as a failed item.
define flat_session
.PHONY: flat-session-$(1)
flat-session-$(1):
	@mkdir -p $(FLAT_DIR)
	@start=$$$$(date +%s); \
	$(FLAT_ENV) FLAT_CHECKS=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) $(FLAT_RUN) < /dev/null > $(FLAT_DIR)/$(1).log 2>&1; \
	status=$$$$?; \
	case $$$$status in 0|1) ;; *) echo "FAIL run: exit status $$$$status vs a finished session" >> $(FLAT_DIR)/$(1).log ;; esac; \
	echo "$(1): exit $$$$status, $$$$(( $$$$(date +%s) - start )) s"
endef

FLAT_TIMING_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),timing_$(mode)_$(corner)))
FLAT_SKEW_SESSIONS := $(foreach corner,$(FLAT_CORNERS),skew_$(corner))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,timing_$(mode)_$(corner),timing,$(mode),$(corner)))))
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,skew_$(corner),skew,func,$(corner))))

# Every log is judged, even after one fails. Misses listed in signoff/pending
# are shown and pass.
define flat_judge
failed=0; \
for session in $(1); do \
  log=$(FLAT_DIR)/$$session.log; \
  grep -E '^(PASS|FAIL)' $$log; \
  if ! grep -qE '^(PASS|FAIL): ' $$log; then tail -n 20 $$log; echo "FAIL: $$log has no summary line"; failed=1; continue; fi; \
  sh checks/pending.sh $$log flat_$$session || failed=1; \
done; \
test $$failed -eq 0
endef

.PHONY: check-flat check-flat-timing check-flat-skew check-flat-cases
check-flat: check-flat-timing check-flat-skew

check-flat-timing:
	@rm -f $(foreach session,$(FLAT_TIMING_SESSIONS),$(FLAT_DIR)/$(session).log)
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(foreach session,$(FLAT_TIMING_SESSIONS),flat-session-$(session))
	@$(call flat_judge,$(FLAT_TIMING_SESSIONS))

check-flat-skew:
	@rm -f $(foreach session,$(FLAT_SKEW_SESSIONS),$(FLAT_DIR)/$(session).log)
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(foreach session,$(FLAT_SKEW_SESSIONS),flat-session-$(session))
	@$(call flat_judge,$(FLAT_SKEW_SESSIONS))

# Damaged constraints, netlists and parasitics of the current results, one
# session at a time. FLAT_CASES_ENV can change the inputs, for example to
# skip the top's SPEF before the top is routed.
FLAT_CASES_ENV ?=
check-flat-cases:
	@$(FLAT_ENV) $(FLAT_CASES_ENV) BUILD=$(BUILD) PYTHON=$(PYTHON) FLAT_RUN="$(FLAT_RUN)" sh tests/cases/flat/run_cases.sh
