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

# OWN CHECKS BESIDE SIGN-OFF
# Scan flush, four-state reset, SLVT share and spares. Each writes its log
# under build/checks/CHECK/ and passes only on its summary line.
include tools/sim.mk

PYTHON ?= python3
YOSYS ?= yosys
OWN_CHECK_TIMEOUT ?= 120
OWN_LEVELS := xfb_slice xfb_packer xfb_top
CHECK_SRAMS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32
CHECK_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS := $(foreach sram,$(CHECK_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# The latest netlist of a level is the final one once it exists, else the one
# that global placement writes after stitching. The DEF checks take the last
# stage's DEF.
latest_netlist = $(firstword $(wildcard $(BUILD)/$(1)/pnr/final.v $(BUILD)/$(1)/pnr/3_global_place.v))

# A log without its summary line fails. Misses listed in signoff/pending are
# shown and pass.
define own_check_result
log=$(BUILD)/checks/$(1)/$(2).log; \
grep -E '^(PASS|FAIL)' $$$$log; \
if ! grep -qE '^(PASS|FAIL): ' $$$$log; then tail -n 20 $$$$log; echo "FAIL: $$$$log has no summary line"; exit 1; fi; \
sh checks/pending.sh $$$$log $(1)_$(2)
endef

# SCAN SHIFT SIMULATION
# Cell models come from the typical corner's Liberty, which carries each
# cell's function, and are written at run time.
SCAN_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))
SCAN_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv $(foreach sram,$(CHECK_SRAMS),models/$(sram).sv)
SCAN_ARGS = --yosys $(YOSYS) $(foreach file,$(SCAN_LIBERTY),--liberty $(file)) \
  $(foreach file,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS),--lef $(file)) $(foreach file,$(SCAN_MODELS),--model $(file))
# Each partition's first chain on the top's ports (Interface, Scan)
SCAN_PARTITION_PORTS := u_slice0:0 u_slice1:4 u_slice2:8 u_slice3:12 u_packer:16
SCAN_EXTRA_xfb_top = $(foreach file,$(CHECK_BLOCK_LEFS_xfb_top),--lef $(file)) --partition-ports "$(SCAN_PARTITION_PORTS)"
$(foreach level,$(OWN_LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(call latest_netlist,$(level))))

# Results are only read here and never rebuilt, so a missing file fails the check.
define scan_check
.PHONY: check-scan-$(1)
check-scan-$(1):
	@mkdir -p $(BUILD)/checks/scan
	@test -n "$$(SCAN_NETLIST_$(1))" || { echo "FAIL netlist: cannot measure (no stitched netlist of $(1)) vs final.v or 3_global_place.v"; exit 1; }
	@start=$$$$(date +%s); \
	timeout $(OWN_CHECK_TIMEOUT) $(PYTHON) checks/scan_flush.py --simulator "$(SIM_RUN)" --level $(1) \
	  --netlist $$(SCAN_NETLIST_$(1)) --targets checks/targets/$(1).tcl --work $(BUILD)/checks/scan/$(1) \
	  $$(SCAN_ARGS) $$(SCAN_EXTRA_$(1)) < /dev/null > $(BUILD)/checks/scan/$(1).log 2>&1; \
	echo "check-scan-$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	$(call own_check_result,scan,$(1))
endef

$(foreach level,$(OWN_LEVELS),$(eval $(call scan_check,$(level))))

.PHONY: check-scan check-scan-cases
check-scan: $(foreach level,$(OWN_LEVELS),check-scan-$(level))

check-scan-cases:
	@BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_RUN="$(SIM_RUN)" SCAN_ARGS="$(SCAN_ARGS)" \
	SCAN_PARTITION_PORTS="$(SCAN_PARTITION_PORTS)" BLOCK_LEFS="$(CHECK_BLOCK_LEFS_xfb_top)" \
	CELL_LEFS="$(foreach file,$(CHECK_CELL_LEFS),--lef $(file))" \
	$(foreach level,$(OWN_LEVELS),SCAN_NETLIST_$(level)=$(SCAN_NETLIST_$(level))) \
	sh tests/cases/scan/run_cases.sh

# SLVT SHARE
# The specification's limit, against the standard cells of each level's
# latest DEF.
VT_LIMIT := 25
VT_ARGS = --limit $(VT_LIMIT) --macros fakeram7_64x256,fakeram_256x64,fakeram7_256x32,xfb_slice,xfb_packer

define vt_check
.PHONY: check-vt-$(1)
check-vt-$(1):
	@mkdir -p $(BUILD)/checks/vt
	@start=$$$$(date +%s); \
	timeout $(OWN_CHECK_TIMEOUT) $(PYTHON) checks/vt_share.py --level $(1) --folder $(BUILD)/$(1)/pnr \
	  $$(VT_ARGS) < /dev/null > $(BUILD)/checks/vt/$(1).log 2>&1; \
	echo "check-vt-$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	$(call own_check_result,vt,$(1))
endef

$(foreach level,$(OWN_LEVELS),$(eval $(call vt_check,$(level))))

.PHONY: check-vt check-vt-cases
check-vt: $(foreach level,$(OWN_LEVELS),check-vt-$(level))

check-vt-cases:
	@BUILD=$(BUILD) PYTHON=$(PYTHON) VT_ARGS='$(VT_ARGS)' sh tests/cases/vt/run_cases.sh

# SPARES
# The specification's share of each level's instances (Stepping B0). The top
# needs spare flops on both clocks, since change 2 adds a pclk flop.
SPARE_SHARE_TARGET := 2
SPARE_ARGS = --share $(SPARE_SHARE_TARGET) $(foreach file,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS),--lef $(file))
SPARE_EXTRA_xfb_top = $(foreach file,$(CHECK_BLOCK_LEFS_xfb_top),--lef $(file)) --clocks clk,pclk

define spares_check
.PHONY: check-spares-$(1)
check-spares-$(1):
	@mkdir -p $(BUILD)/checks/spares
	@start=$$$$(date +%s); \
	timeout $(OWN_CHECK_TIMEOUT) $(PYTHON) checks/spares.py --level $(1) --folder $(BUILD)/$(1)/pnr \
	  $$(SPARE_ARGS) $$(SPARE_EXTRA_$(1)) < /dev/null > $(BUILD)/checks/spares/$(1).log 2>&1; \
	echo "check-spares-$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	$(call own_check_result,spares,$(1))
endef

$(foreach level,$(OWN_LEVELS),$(eval $(call spares_check,$(level))))

.PHONY: check-spares check-spares-cases
check-spares: $(foreach level,$(OWN_LEVELS),check-spares-$(level))

check-spares-cases:
	@BUILD=$(BUILD) PYTHON=$(PYTHON) SPARE_ARGS="$(SPARE_ARGS)" SPARE_EXTRA_xfb_top="$(SPARE_EXTRA_xfb_top)" \
	sh tests/cases/spares/run_cases.sh

# FOUR-STATE RESET CHECK
# The top's RTL as the design description lists it, with the SRAM and clock
# gate models.
RESET_ARGS = --design designs/xfb_top.json --bench checks/reset_tb.sv \
  $(foreach file,$(foreach sram,$(CHECK_SRAMS),models/$(sram).sv) tb/models/ICGx1_ASAP7_75t_R.sv,--model $(file))

define reset_check
.PHONY: check-reset-$(1)
check-reset-$(1):
	@mkdir -p $(BUILD)/checks/reset
	@start=$$$$(date +%s); \
	timeout $(OWN_CHECK_TIMEOUT) $(PYTHON) checks/reset_check.py --simulator "$(SIM_RUN)" \
	  --work $(BUILD)/checks/reset/$(1) $$(RESET_ARGS) < /dev/null > $(BUILD)/checks/reset/$(1).log 2>&1; \
	echo "check-reset-$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	$(call own_check_result,reset,$(1))
endef

$(eval $(call reset_check,xfb_top))

.PHONY: check-reset-cases
check-reset-cases:
	@BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_RUN="$(SIM_RUN)" RESET_ARGS="$(RESET_ARGS)" sh tests/cases/reset/run_cases.sh

# ALL OWN CHECKS
.PHONY: check-own check-own-cases
check-own: check-scan check-reset-xfb_top check-vt check-spares
check-own-cases: check-scan-cases check-reset-cases check-vt-cases check-spares-cases

# Flat timing and skew across the hierarchy, idle against full-load power
-include checks/flat.mk checks/power.mk
