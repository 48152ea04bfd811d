# PLACE AND ROUTE
include tools/pnr.mk

THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PICTURE_RESOLUTION ?= 0.2
PICTURE_LAYERS ?= M5 M6
PICTURE_RESOLUTION_xfb_top ?= 0.25
PICTURE_LAYERS_xfb_top ?=

PNR_COMMON := flow/load.tcl flow/procs.tcl flow/session.tcl
PNR_FLOORPLAN := flow/floorplan.tcl flow/macros.tcl flow/taps.tcl flow/scan_swap.tcl flow/pins.tcl
PNR_PDN := flow/pdn.tcl flow/supplies.tcl flow/bumps.tcl
PNR_GLOBAL_PLACE := flow/global_place.tcl flow/stage_checks.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report.tcl
PNR_DETAIL_PLACE := flow/detail_place.tcl flow/report.tcl
PNR_CTS := flow/cts.tcl flow/report.tcl flow/clock_report.tcl $(wildcard $(PNR_HOOKS)/pnr_cts_options.tcl)
PNR_ROUTE := flow/route.tcl flow/spare_stubs.tcl flow/stub_blockages.tcl flow/report.tcl flow/clock_report.tcl $(wildcard $(PNR_HOOKS)/pnr_routed_repair.tcl)
PNR_FINAL := flow/final.tcl flow/report.tcl flow/clock_report.tcl flow/final_checks.tcl
PNR_ECO := flow/eco.tcl flow/stub_blockages.tcl $(wildcard $(PNR_HOOKS)/pnr_eco_repair_options.tcl $(PNR_HOOKS)/pnr_routed_repair.tcl)

# Levels whose routed database gets a scripted ECO before the final stage
ECO_LEVELS := xfb_top

# GDS: the kit's cells in every flavour. The kit has no layout for the SRAMs,
# which stay empty cells, black boxes to the decks. Pin shapes are drawn as
# metal too, so that the top's wires meet a partition's pins in its GDS.
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*
GDS_PIN_LAYERS := 19/251/0 20/251/0 30/251/0 40/251/0 50/251/0 60/251/0 70/251/0
MACROS_xfb_slice := fakeram7_64x256 fakeram_256x64 fakeram7_256x32

# Repair from the clock tree on sees the slow and the fast corner together.
REPAIR_CORNERS ?= slow fast

PNR_EXTRA_xfb_packer := flow/packer_pins.tcl
PNR_EXTRA_xfb_top := flow/top_outline.tcl flow/top_blocks.tcl flow/top_pins.tcl
PNR_GP_EXTRA_xfb_top := flow/top_channels.tcl
BLOCK_LEFS_xfb_top := $(BUILD)/xfb_slice/pnr/xfb_slice.lef $(BUILD)/xfb_packer/pnr/xfb_packer.lef
BLOCK_GDS_xfb_top := $(BUILD)/xfb_slice/pnr/final.gds $(BUILD)/xfb_packer/pnr/final.gds
BLOCK_VIEWS_xfb_top := $(foreach block,xfb_slice xfb_packer,$(foreach corner,slow fast typical,$(BUILD)/$(block)/pnr/$(block)_$(corner).lib))

# One stage: the level, the stage's script and the results it writes.
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/pnr/logs
	@echo "$(1): $(3)"
	@start=$$$$(date +%s); \
	LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(BUILD)/$(1)/pnr THREADS=$(THREADS) \
	NETLIST=$$(NETLIST_$(1)) SDC=$$(SDC_$(1)) BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" CORNERS="$(4)" \
	FINAL_FROM=$$(FINAL_FROM_$(1)) $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/pnr/logs/$(3).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/pnr/logs/$(3).log; rm -f $(BUILD)/$(1)/pnr/$(3).odb; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/$(1)/pnr/logs/$(3).log; then \
	  echo "$(1): $(3): a constraint matches nothing"; rm -f $(BUILD)/$(1)/pnr/$(3).odb; exit 1; \
	fi; \
	echo "$(3) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/pnr/logs/runtime.txt
endef

define pnr_level
NETLIST_$(1) ?= $(BUILD)/$(1)/synth/synth.v
FINAL_FROM_$(1) := $(if $(filter $(1),$(ECO_LEVELS)),6_eco,6_route)
SDC_$(1) ?= constraints/$(1).sdc

$(BUILD)/$(1)/pnr/1_floorplan.odb: $$(NETLIST_$(1)) $$(BLOCK_LEFS_$(1)) $$(BLOCK_VIEWS_$(1)) \
    $$(call stamp,$$(SDC_$(1)) flow/$(1).tcl $(PNR_COMMON) $(PNR_FLOORPLAN) $$(PNR_EXTRA_$(1)))
	@rm -f $(BUILD)/$(1)/pnr/logs/runtime.txt
$(call pnr_stage,$(1),floorplan,1_floorplan)

$(BUILD)/$(1)/pnr/2_pdn.odb: $(BUILD)/$(1)/pnr/1_floorplan.odb $$(call stamp,flow/$(1).tcl $(PNR_COMMON) $(PNR_PDN))
$(call pnr_stage,$(1),pdn,2_pdn)

$(BUILD)/$(1)/pnr/3_global_place.odb: $(BUILD)/$(1)/pnr/2_pdn.odb \
    $$(call stamp,flow/$(1).tcl $(PNR_COMMON) $(PNR_GLOBAL_PLACE) $$(PNR_GP_EXTRA_$(1)))
$(call pnr_stage,$(1),global_place,3_global_place)

$(BUILD)/$(1)/pnr/4_detail_place.odb: $(BUILD)/$(1)/pnr/3_global_place.odb $$(call stamp,flow/$(1).tcl $(PNR_COMMON) $(PNR_DETAIL_PLACE))
$(call pnr_stage,$(1),detail_place,4_detail_place)

$(BUILD)/$(1)/pnr/5_cts.odb: $(BUILD)/$(1)/pnr/4_detail_place.odb $$(call stamp,flow/$(1).tcl $(PNR_COMMON) $(PNR_CTS))
$(call pnr_stage,$(1),cts,5_cts,$(REPAIR_CORNERS))

$(BUILD)/$(1)/pnr/6_route.odb: $(BUILD)/$(1)/pnr/5_cts.odb $$(call stamp,flow/$(1).tcl $(PNR_COMMON) $(PNR_ROUTE))
$(call pnr_stage,$(1),route,6_route,$(REPAIR_CORNERS))

$(BUILD)/$(1)/pnr/6_eco.odb: $(BUILD)/$(1)/pnr/6_route.odb $$(call stamp,flow/$(1).tcl $(PNR_COMMON) $(PNR_ECO))
$(call pnr_stage,$(1),eco,6_eco,$(REPAIR_CORNERS))

$(BUILD)/$(1)/pnr/final.odb: $(BUILD)/$(1)/pnr/$$(FINAL_FROM_$(1)).odb $$(call stamp,flow/$(1).tcl $(PNR_COMMON) $(PNR_FINAL))
$(call pnr_stage,$(1),final,final,$(REPAIR_CORNERS))

$(BUILD)/$(1)/pnr/final.def $(BUILD)/$(1)/pnr/final.v $(BUILD)/$(1)/pnr/final.spef: $(BUILD)/$(1)/pnr/final.odb
	@test -f $$@

$(BUILD)/$(1)/pnr/final.gds: $(BUILD)/$(1)/pnr/final.def $$(BLOCK_GDS_$(1)) $$(call stamp,flow/gds.py)
	@echo "$(1): final.gds"
	@start=$$$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $$< --top $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) $$(foreach macro,$$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$$(macro).lef) $$(BLOCK_LEFS_$(1)) \
	  --gds $(GDS_CELLS) $$(if $$(BLOCK_GDS_$(1)),--block $$(foreach gds,$$(BLOCK_GDS_$(1)),$$(notdir $$(patsubst %/pnr/final.gds,%,$$(gds)))=$$(gds))) --allow-empty '$(GDS_ALLOW_EMPTY)' --pin-layers $(GDS_PIN_LAYERS) \
	  --out $$@ > $(BUILD)/$(1)/pnr/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/pnr/logs/gds.log; exit 1; }; \
	echo "gds $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/pnr/logs/runtime.txt

$(BUILD)/$(1)/pnr/$(1)_%.lib: $(BUILD)/$(1)/pnr/final.odb $$(call stamp,flow/$(1).tcl $(PNR_COMMON) flow/views.tcl)
$(call pnr_stage,$(1),views,views_$$*,$$*)

.PHONY: final-$(1)
final-$(1): $(BUILD)/$(1)/pnr/final.gds $(foreach corner,slow fast typical,$(BUILD)/$(1)/pnr/$(1)_$(corner).lib)

$(BUILD)/$(1)/pnr/$(1).lef: $(BUILD)/$(1)/pnr/4_detail_place.odb
	@test -f $$@

$(BUILD)/$(1)/pnr/$(1).png: $(BUILD)/$(1)/pnr/4_detail_place.odb $$(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" \
	DEF=$(BUILD)/$(1)/pnr/4_detail_place.def PICTURE=$$@ \
	PICTURE_RESOLUTION=$$(or $$(PICTURE_RESOLUTION_$(1)),$(PICTURE_RESOLUTION)) \
	PICTURE_LAYERS="$$(if $$(filter undefined,$$(origin PICTURE_LAYERS_$(1))),$(PICTURE_LAYERS),$$(PICTURE_LAYERS_$(1)))" \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/pnr/logs/picture.log 2>&1

# The same picture of the final layout, with the fill cells left out
$(BUILD)/$(1)/pnr/$(1)_final.png: $(BUILD)/$(1)/pnr/final.odb $$(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" \
	DEF=$(BUILD)/$(1)/pnr/final.def PICTURE=$$@ PICTURE_HIDE_FILL=1 \
	PICTURE_RESOLUTION=$$(or $$(PICTURE_RESOLUTION_$(1)),$(PICTURE_RESOLUTION)) \
	PICTURE_LAYERS="$$(if $$(filter undefined,$$(origin PICTURE_LAYERS_$(1))),$(PICTURE_LAYERS),$$(PICTURE_LAYERS_$(1)))" \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/pnr/logs/picture_final.log 2>&1

.PHONY: floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) picture-$(1) clean-pnr-$(1)
floorplan-$(1): $(BUILD)/$(1)/pnr/2_pdn.odb
global-place-$(1): $(BUILD)/$(1)/pnr/3_global_place.odb
place-$(1): $(BUILD)/$(1)/pnr/4_detail_place.odb $(BUILD)/$(1)/pnr/$(1).png
cts-$(1): $(BUILD)/$(1)/pnr/5_cts.odb
route-$(1): $(BUILD)/$(1)/pnr/6_route.odb
eco-$(1): $(BUILD)/$(1)/pnr/6_eco.odb
picture-$(1): $(BUILD)/$(1)/pnr/$(1).png $(BUILD)/$(1)/pnr/$(1)_final.png
clean-pnr-$(1):
	rm -rf $(BUILD)/$(1)/pnr
endef

$(foreach level,xfb_slice xfb_packer xfb_top,$(eval $(call pnr_level,$(level))))

# Free tracks and crossing wires at the top's cuts
$(BUILD)/xfb_top/pnr/reports/cuts.rpt: $(BUILD)/xfb_top/pnr/4_detail_place.odb $(call stamp,flow/cuts.tcl)
	LEVEL=xfb_top FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(BUILD)/xfb_top/pnr THREADS=$(THREADS) \
	$(PNR) flow/cuts.tcl > $(BUILD)/xfb_top/pnr/logs/cuts.log 2>&1
	cat $@

.PHONY: cuts-xfb_top
cuts-xfb_top: $(BUILD)/xfb_top/pnr/reports/cuts.rpt

# The top's bump feeds as sign-off power sources, a generated file that is
# committed beside its generator.
.PHONY: power-sources-xfb_top
power-sources-xfb_top: $(BUILD)/xfb_top/pnr/2_pdn.odb
	$(PYTHON_EXE) flow/power_sources.py $(BUILD)/xfb_top/pnr/power_sources.txt --out signoff/xfb_top.sources.toml
