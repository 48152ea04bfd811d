# FLOOR PLAN AND SCAN CHECKS
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_TIMEOUT ?= 300
CHECK_BLOCK_LEFS_xfb_top := $(BUILD)/xfb_slice/pnr/xfb_slice.lef $(BUILD)/xfb_packer/pnr/xfb_packer.lef

# A run without its summary line, or cut off by the time limit, is a failure
# whatever the exit status.
define floorplan_check
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/pnr/4_detail_place.odb $$(CHECK_BLOCK_LEFS_$(1))
	@mkdir -p $(BUILD)/checks
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/pnr/4_detail_place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	BLOCK_LEFS="$$(CHECK_BLOCK_LEFS_$(1))" \
	timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit checks/floorplan.tcl > $(BUILD)/checks/floorplan_$(1).log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL)' $(BUILD)/checks/floorplan_$(1).log; \
	if ! grep -qE '^(PASS|FAIL): ' $(BUILD)/checks/floorplan_$(1).log; then \
	  tail -n 20 $(BUILD)/checks/floorplan_$(1).log; exit 1; \
	fi; \
	sh checks/pending.sh $(BUILD)/checks/floorplan_$(1).log floorplan_$(1)
endef

$(foreach level,xfb_slice xfb_packer xfb_top,$(eval $(call floorplan_check,$(level))))

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: check-floorplan-xfb_slice check-floorplan-xfb_packer check-floorplan-xfb_top

check-floorplan-cases: $(foreach level,xfb_slice xfb_packer xfb_top,$(BUILD)/$(level)/pnr/4_detail_place.odb) \
    $(CHECK_BLOCK_LEFS_xfb_top)
	@BUILD=$(BUILD) OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) sh tests/cases/floorplan/run_cases.sh

# The slice's global placement stage on damaged constraints and floorplans.
.PHONY: check-flow-cases
check-flow-cases: $(BUILD)/xfb_slice/pnr/2_pdn.odb
	@BUILD=$(BUILD) PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) sh tests/cases/flow/run_cases.sh
