# HAND-OFF
# What chip integration receives for each stepping, one folder each: the top's
# merged GDS, LEF abstract and timing views at SS, TT and FF, every level's
# netlist and parasitics, and one stand-alone SDC a mode. Each file is a
# prerequisite, so a view that cannot be made stops the target.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_STA ?= sta
HANDOFF_TIMEOUT ?= 1200
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_STEPPINGS := a0 b0
PYTHON ?= python3

# A0
HANDOFF_GDS_a0 := $(BUILD)/xfb_top/pnr/final.gds
HANDOFF_LEF_a0 := $(BUILD)/xfb_top/pnr/xfb_top.lef
HANDOFF_LIB_a0 := $(BUILD)/xfb_top/pnr/xfb_top
HANDOFF_TOP_a0 := $(BUILD)/xfb_top/pnr/final
HANDOFF_SLICE_a0 := $(BUILD)/xfb_slice/pnr/final
HANDOFF_PACKER_a0 := $(BUILD)/xfb_packer/pnr/final
HANDOFF_BLOCK_VIEWS_a0 := $(BUILD)/xfb_slice/pnr/xfb_slice $(BUILD)/xfb_packer/pnr/xfb_packer
HANDOFF_SDC_a0 := constraints/xfb_top.sdc

# The top writes its abstract in its final stage only.
$(HANDOFF_LEF_a0): $(BUILD)/xfb_top/pnr/final.odb

# B0 differs in the packer and the top; the slices are A0's.
HANDOFF_GDS_b0 := $(B0_TOP)/eco.gds
HANDOFF_LEF_b0 := $(B0_TOP_VIEW_DIR)/xfb_top.lef
HANDOFF_LIB_b0 := $(B0_TOP_VIEW_DIR)/xfb_top
HANDOFF_TOP_b0 := $(B0_TOP)/eco
HANDOFF_SLICE_b0 := $(BUILD)/xfb_slice/pnr/final
HANDOFF_PACKER_b0 := $(B0_PACKER)/eco
HANDOFF_BLOCK_VIEWS_b0 := $(BUILD)/xfb_slice/pnr/xfb_slice $(B0_PACKER_VIEWS)/xfb_packer
HANDOFF_SDC_b0 := $(B0_SRC)/constraints/xfb_top.sdc
HANDOFF_ORDER_b0 := | $(B0_SRC)/.patched

handoff_views = $(foreach view,$(HANDOFF_BLOCK_VIEWS_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(view)_$(corner).lib))
handoff_design = $(HANDOFF_TOP_$(1)).v $(HANDOFF_TOP_$(1)).spef $(call handoff_views,$(1)) \
  $(HANDOFF_SLICE_$(1)).v $(HANDOFF_PACKER_$(1)).v

# STAND-ALONE SDC
# The top's constraint file, read on the stepping's routed top and written
# back by the timer (handoff/write_sdc.tcl), then checked against the same
# file (checks/handoff_sdc.py). Only a checked file is delivered.
define handoff_sdc
$(HANDOFF_DIR)/work/$(1)/xfb_top_$(2).sdc: $(call handoff_design,$(1)) \
    $$(call stamp,constraints/xfb_top.sdc handoff/write_sdc.tcl handoff/design.tcl) $(HANDOFF_ORDER_$(1))
	@mkdir -p $$(@D)
	@echo "handoff $(1): xfb_top_$(2).sdc"
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=$(2) HANDOFF_SDC=$(HANDOFF_SDC_$(1)) \
	HANDOFF_SDC_NAME=constraints/xfb_top.sdc HANDOFF_NETLIST=$(HANDOFF_TOP_$(1)).v \
	HANDOFF_SPEF=$(HANDOFF_TOP_$(1)).spef HANDOFF_BLOCK_VIEWS="$(HANDOFF_BLOCK_VIEWS_$(1))" HANDOFF_OUT=$$@ \
	timeout $(HANDOFF_TIMEOUT) $(HANDOFF_STA) -no_init -no_splash -exit handoff/write_sdc.tcl < /dev/null > $$@.log 2>&1 || \
	{ rm -f $$@; tail -n 5 $$@.log; echo "handoff $(1): xfb_top_$(2).sdc not written, see $$@.log"; exit 1; }

$(HANDOFF_DIR)/work/$(1)/xfb_top_$(2).checked: $(HANDOFF_DIR)/work/$(1)/xfb_top_$(2).sdc \
    $$(call stamp,checks/handoff_sdc.py checks/handoff_sdc.tcl checks/design_files.py)
	@rm -f $$@
	@mkdir -p $(BUILD)/checks/handoff
	@log=$(BUILD)/checks/handoff/$(1)_$(2).log; \
	timeout $(HANDOFF_TIMEOUT) $(PYTHON) checks/handoff_sdc.py --sdc $$< --mode $(2) --source $(HANDOFF_SDC_$(1)) \
	  --netlist $(HANDOFF_TOP_$(1)).v --spef $(HANDOFF_TOP_$(1)).spef --block-views "$(HANDOFF_BLOCK_VIEWS_$(1))" \
	  --partition-netlists "$(HANDOFF_SLICE_$(1)).v $(HANDOFF_PACKER_$(1)).v" --platform $(PLATFORM_DIR) \
	  --sta $(HANDOFF_STA) --work $(BUILD)/checks/handoff/$(1)_$(2) < /dev/null > $$$$log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL)' $$$$log; \
	grep -qE '^PASS: ' $$$$log && test $$$$status -eq 0 || { echo "handoff $(1): xfb_top_$(2).sdc failed its check, see $$$$log"; exit 1; }
	@touch $$@
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(stepping),$(mode)))))

# FOLDERS
define handoff_folder
HANDOFF_FILES_$(1) := xfb_top.gds=$(HANDOFF_GDS_$(1)) xfb_top.lef=$(HANDOFF_LEF_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),xfb_top_$(corner).lib=$(HANDOFF_LIB_$(1))_$(corner).lib) \
  xfb_top.v=$(HANDOFF_TOP_$(1)).v xfb_top.spef=$(HANDOFF_TOP_$(1)).spef \
  xfb_slice.v=$(HANDOFF_SLICE_$(1)).v xfb_slice.spef=$(HANDOFF_SLICE_$(1)).spef \
  xfb_packer.v=$(HANDOFF_PACKER_$(1)).v xfb_packer.spef=$(HANDOFF_PACKER_$(1)).spef \
  $(foreach mode,$(HANDOFF_MODES),xfb_top_$(mode).sdc=$(HANDOFF_DIR)/work/$(1)/xfb_top_$(mode).sdc)

$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $$(foreach file,$$(HANDOFF_FILES_$(1)),$$(lastword $$(subst =, ,$$(file)))) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/work/$(1)/xfb_top_$(mode).checked) $$(call stamp,handoff/collect.py)
	@echo "handoff $(1): $(HANDOFF_DIR)/$(1)"
	@$(PYTHON) handoff/collect.py --out $(HANDOFF_DIR)/$(1) --stepping $(1) $$(foreach file,$$(HANDOFF_FILES_$(1)),--file $$(file))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.txt
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call handoff_folder,$(stepping))))

.PHONY: handoff
handoff: $(foreach stepping,$(HANDOFF_STEPPINGS),handoff-$(stepping))

# The check on damaged copies of the delivered SDC, for one stepping and mode
HANDOFF_CASE_STEPPING ?= a0
HANDOFF_CASE_MODE ?= func
HANDOFF_CASE_ARGS = --source $(HANDOFF_SDC_$(HANDOFF_CASE_STEPPING)) --netlist $(HANDOFF_TOP_$(HANDOFF_CASE_STEPPING)).v \
  --spef $(HANDOFF_TOP_$(HANDOFF_CASE_STEPPING)).spef --block-views "$(HANDOFF_BLOCK_VIEWS_$(HANDOFF_CASE_STEPPING))" \
  --partition-netlists "$(HANDOFF_SLICE_$(HANDOFF_CASE_STEPPING)).v $(HANDOFF_PACKER_$(HANDOFF_CASE_STEPPING)).v" \
  --platform $(PLATFORM_DIR) --sta $(HANDOFF_STA)

.PHONY: check-handoff-cases
check-handoff-cases: $(HANDOFF_DIR)/work/$(HANDOFF_CASE_STEPPING)/xfb_top_$(HANDOFF_CASE_MODE).sdc
	@BUILD=$(BUILD) PYTHON=$(PYTHON) SDC=$< MODE=$(HANDOFF_CASE_MODE) CHECK_ARGS='$(HANDOFF_CASE_ARGS)' \
	sh tests/cases/handoff/run_cases.sh
