# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
EQ_WALL ?= 3600

# SYNTHESIS
# The top reads the partitions' RTL for their ports only.
SYNTH_RTL_xfb_slice := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SYNTH_RTL_xfb_packer := $(wildcard rtl/common/*.sv rtl/packer/*.sv)
SYNTH_RTL_xfb_top := $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/packer/*.sv rtl/top/*.sv)

define synth_level
$(BUILD)/$(1)/synth/synth.v: $$(call stamp,tools/synth.tcl constraints/$(1).sdc $$(SYNTH_RTL_$(1)) $$(patsubst %/,%,$$(sort $$(dir $$(SYNTH_RTL_$(1))))))
	@mkdir -p $$(@D)
	@echo "$(1): synthesis"
	@start=$$$$(date +%s); \
	$(GATESYN) tools/synth.tcl $(1) $$(@D) > $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }; \
	echo "synthesis $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/runtime.txt
	@grep -h "FLOW-040" $$(@D)/synth.log
	@cat $$(@D)/vt.rpt

.PHONY: synth-$(1) eq-$(1)
synth-$(1): $(BUILD)/$(1)/synth/synth.v

# EQUIVALENCE
# The synthesized netlist by default; give EQ_NETLIST_$(1) the placed one after
# scan stitching, and EQ_HINTS_$(1)= when the hints no longer fit it.
EQ_NETLIST_$(1) ?= $(BUILD)/$(1)/synth/synth.v
EQ_HINTS_$(1) ?= $(BUILD)/$(1)/synth/hints

eq-$(1): $$(EQ_NETLIST_$(1)) $(BUILD)/$(1)/synth/synth.v $$(call stamp,tools/eqcheck_job.py)
	@mkdir -p $(BUILD)/eq/$(1)
	$(PYTHON) tools/eqcheck_job.py --top $(1) --synth $(BUILD)/$(1)/synth --netlist $$(EQ_NETLIST_$(1)) \
	  $$(if $$(EQ_HINTS_$(1)),--hints $$(EQ_HINTS_$(1))) --out $(BUILD)/eq/$(1) --wall $(EQ_WALL) --gatesyn $(GATESYN)
	@cd $$$$(realpath $(BUILD)/eq/$(1)) && start=$$$$(date +%s); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	echo "eqcheck exit $$$$status, $$$$(( $$$$(date +%s) - start )) s" | tee runtime.txt; \
	tail -n 5 run.log; exit $$$$status
endef

$(foreach level,xfb_slice xfb_packer xfb_top,$(eval $(call synth_level,$(level))))
