# Lleida-XFB transform-feedback capture unit

LEVELS := xfb_slice xfb_packer xfb_top
BUILD := build
THREADS ?= 4
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,mutants

include tools/tools.mk
include flow/flow.mk
-include checks/checks.mk

RTL_FILES := rtl/common/xfb_pkg.sv $(filter-out rtl/common/xfb_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/slice/*.sv rtl/packer/*.sv rtl/top/*.sv)

.PHONY: all lint bench ci ci-bench ci-flow ci-eq ci-early ci-checks place clean

all: place

place: $(foreach level,$(LEVELS),place-$(level))

# RTL
lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module xfb_top $(RTL_FILES) models/*.sv tb/models/*.sv

# FUNCTION
# The testbench runs as sign-off runs it, at every level.
bench: $(foreach level,$(LEVELS),bench-$(level))

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) --out $(BUILD)/ci/$*

# CONTINUOUS INTEGRATION
# Function at every level, the slice through global placement, equivalence of
# its placed netlist, early sign-off of every level and the floorplan check.
ci:
	@passed=0; failed=0; \
	for step in ci-bench ci-flow ci-eq ci-early ci-checks; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench: bench

ci-flow: global-place-xfb_slice

ci-eq: $(BUILD)/xfb_slice/pnr/3_global_place.odb
	$(MAKE) --no-print-directory eq-xfb_slice EQ_NETLIST_xfb_slice=$(BUILD)/xfb_slice/pnr/3_global_place.v

ci-early: $(BUILD)/xfb_slice/pnr/3_global_place.def synth-xfb_packer synth-xfb_top
	$(SIGNOFF) run signoff/xfb_slice.toml --early $(BUILD)/xfb_slice/pnr/3_global_place.def --out $(BUILD)/ci/early/xfb_slice
	$(SIGNOFF) run signoff/xfb_packer.toml --early $(BUILD)/xfb_packer/synth/synth.v --out $(BUILD)/ci/early/xfb_packer
	$(SIGNOFF) run signoff/xfb_top.toml --early $(BUILD)/xfb_top/synth/synth.v --out $(BUILD)/ci/early/xfb_top

ci-checks: check-floorplan-xfb_slice check-floorplan-cases check-flow-cases

clean:
	rm -rf $(BUILD)/*

# PICTURES
# The layout pictures in doc/images are copies of the flow's, from the last
# placement or routing of each level.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/pnr/$(level).png)
	mkdir -p doc/images
	for level in $(LEVELS); do cp $(BUILD)/$$level/pnr/$$level.png doc/images/$$level.png; done
