# Lleida-XFB transform-feedback capture unit

LEVELS := xfb_slice xfb_packer xfb_top
BUILD := build
THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record writes each whole run's figures into runs/signoff.csv
SIGNOFF_RECORD ?=
CI_CHECKS ?= lock,design,bench,mutants,coverage
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

# SOURCE STAMPS
# Results depend on what their sources hold, not on the sources' dates, since
# every file of a fresh checkout is newer than the cached build. Each source
# has a stamp with its hash, rewritten only when the hash changes, and make
# reads the stamp's date again after the recipe. A folder's stamp hashes its
# listing, so that a file deleted from a globbed folder is seen too.
stamp = $(foreach source,$(1),$(if $(wildcard $(source)),$(BUILD)/stamps/$(source).sha,$(error $(source) is missing: renamed or deleted without a change to the make files)))

# The hash is taken while make expands the recipe, which it also does under
# make -n, so that a dry run shows only what a real run would redo and prints
# nothing for the stamps. The source is named by its full path, because a
# folder can share its name with a phony target (signoff).
$(BUILD)/stamps/%.sha: $(CURDIR)/%
	+$(if $(shell mkdir -p $(@D) && \
	  if test -d $*; then LC_ALL=C ls $* | sha256sum; else sha256sum < $*; fi > $@.new && \
	  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; } || echo failed),$(error $*: cannot write its stamp $@))

include tools/tools.mk
include flow/flow.mk
-include checks/checks.mk
include eco/eco.mk
-include handoff/handoff.mk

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
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/ci/$*

# The write queue's bound and AW-before-W order, proved on the packer with
# free inputs.
.PHONY: formal-packer
formal-packer:
	sby -f tb/formal/xfb_packer.sby -d $(BUILD)/formal/xfb_packer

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

# The three levels side by side, THREADS cores each.
ci-bench:
	$(MAKE) --no-print-directory -j 3 bench

ci-flow: global-place-xfb_slice

ci-eq: $(BUILD)/xfb_slice/pnr/3_global_place.odb
	$(MAKE) --no-print-directory eq-xfb_slice EQ_NETLIST_xfb_slice=$(BUILD)/xfb_slice/pnr/3_global_place.v

ci-early: $(BUILD)/xfb_slice/pnr/3_global_place.def synth-xfb_packer synth-xfb_top
	$(SIGNOFF) run signoff/xfb_slice.toml --early $(BUILD)/xfb_slice/pnr/3_global_place.def --out $(BUILD)/ci/early/xfb_slice
	$(SIGNOFF) run signoff/xfb_packer.toml --early $(BUILD)/xfb_packer/synth/synth.v --out $(BUILD)/ci/early/xfb_packer
	$(SIGNOFF) run signoff/xfb_top.toml --early $(BUILD)/xfb_top/synth/synth.v --out $(BUILD)/ci/early/xfb_top

ci-checks: check-floorplan-xfb_slice check-floorplan-cases check-flow-cases

# SIGN-OFF
# Every level to GDS, the partitions with their LEF and timing views, the B0
# ECO, a whole sign-off run of each configuration, one at a time, and the own
# checks. A failed step does not stop the others, but a step whose inputs
# failed is not started, so that stale results are never judged. A step that
# has no target yet counts as failed. The steps run in two lanes side by side
# (flow/signoff_steps.sh): the builds and own checks in one, the whole sign-off
# runs in the other, so that a level's run starts as soon as its layout is
# built and only one whole run holds the machine's memory at a time.
LAYOUT_THREADS ?= 8

.PHONY: signoff $(foreach level,$(LEVELS),layout-$(level) signoff-$(level))
layout-xfb_slice: final-xfb_slice $(BUILD)/xfb_slice/pnr/xfb_slice.lef
layout-xfb_packer: final-xfb_packer $(BUILD)/xfb_packer/pnr/xfb_packer.lef
layout-xfb_top: $(BUILD)/xfb_top/pnr/final.gds

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$*

B0_LEVELS := $(foreach level,$(LEVELS),$(if $(filter %/$(level)_b0.toml,$(B0_CONFIGS)),$(level)))
SIGNOFF_STEPS := $(foreach level,$(LEVELS),layout-$(level)) b0-packer b0-synth-xfb_packer b0-top \
  $(foreach level,$(LEVELS),signoff-$(level)) $(foreach level,$(B0_LEVELS),b0-signoff-$(level)) \
  check-own check-floorplan check-flat-timing check-flat-skew check-power

# Steps whose results a step reads
SIGNOFF_NEEDS_layout-xfb_top := layout-xfb_slice layout-xfb_packer
SIGNOFF_NEEDS_b0-packer := layout-xfb_packer
SIGNOFF_NEEDS_b0-top := layout-xfb_top b0-packer
$(foreach level,$(LEVELS),$(eval SIGNOFF_NEEDS_signoff-$(level) := layout-$(level)))
SIGNOFF_NEEDS_b0-signoff-xfb_packer := b0-packer b0-synth-xfb_packer
SIGNOFF_NEEDS_b0-signoff-xfb_slice := layout-xfb_slice
SIGNOFF_NEEDS_b0-signoff-xfb_top := b0-top
$(foreach check,$(filter check-%,$(SIGNOFF_STEPS)),$(eval SIGNOFF_NEEDS_$(check) := $(foreach level,$(LEVELS),layout-$(level))))
# Steps that only wait for another: the B0 runs read the B0 copy of the
# sources, which the B0 ECO steps make.
$(foreach level,$(B0_LEVELS),$(eval SIGNOFF_AFTER_b0-signoff-$(level) := b0-top))
# Lanes: whole sign-off runs in one, everything else in the other
signoff_lane = $(if $(filter signoff-% b0-signoff-%,$(1)),runs,builds)

# Targets are looked up in make's own database, since flat.mk, power.mk and
# the B0 top are optional.
SIGNOFF_STEP_DIR := $(BUILD)/signoff/steps
signoff:
	@+defined="$$($(MAKE) --no-print-directory -pnq .DEFAULT 2>/dev/null | \
	  awk '/^# Not a target/ { getline; next } /^[A-Za-z0-9_-]+:/ { sub(/:.*/, ""); print }' | tr '\n' ' ')"; \
	printf '%s\n' $(foreach step,$(SIGNOFF_STEPS),\
	  "$(call signoff_lane,$(step)) $(step) $(SIGNOFF_NEEDS_$(step)) : $(SIGNOFF_AFTER_$(step))") | \
	MAKE="$(MAKE)" bash flow/signoff_steps.sh $(SIGNOFF_STEP_DIR) "$$defined" "$(DRY_RUN)" THREADS=$(LAYOUT_THREADS)

clean:
	rm -rf $(BUILD)/*

# PICTURES
# The layout pictures in doc/images are copies of the flow's, from each
# level's detailed placement (LEVEL.png) and its final layout
# (LEVEL_final.png).
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/pnr/$(level).png $(BUILD)/$(level)/pnr/$(level)_final.png)
	mkdir -p doc/images
	for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/pnr/$$level.png doc/images/$$level.png; \
	  cp $(BUILD)/$$level/pnr/$${level}_final.png doc/images/$${level}_final.png; \
	done
