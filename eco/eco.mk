# STEPPING B0
# B0 is built from a patched copy of the A0 sources, so that the committed
# files still rebuild A0. The copy holds the make files too and runs them with
# stamps of its own. Its build folder is a link to the project's, and so is
# runs/, so that a B0 run's record check reads, and --record writes, the
# project's table of sign-off figures.
BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

B0_DIR := $(BUILD)/b0
B0_SRC := $(B0_DIR)/src
B0_SOURCES := rtl tb models designs constraints signoff tools flow eco doc Makefile
B0_PATCHES := eco/b0/rtl.patch eco/b0/tb.patch eco/b0/constraints.patch
B0_CONFIGS := signoff/xfb_slice_b0.toml signoff/xfb_top_b0.toml signoff/xfb_packer_b0.toml

.PHONY: b0-source b0-bench b0-packer b0-synth-xfb_packer b0-packer-eq b0-packer-compare b0-packer-views
.PHONY: b0-top b0-synth-xfb_top b0-top-eq b0-top-compare

# Times are kept, so that only the patched files look new to the build.
$(B0_SRC)/.patched: $(call stamp,$(B0_PATCHES) $(B0_CONFIGS) $(shell find $(B0_SOURCES)))
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -rp $(B0_SOURCES) $(B0_SRC)/
	for patch in $(B0_PATCHES); do patch -d $(B0_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -s $(abspath $(BUILD)) $(B0_SRC)/build
	ln -s $(abspath runs) $(B0_SRC)/runs
	touch $@

b0-source: $(B0_SRC)/.patched

# The bench patch is the difference between the A0 bench and an edited copy
# of the patched one, B0_TB_EDIT, which b0-tb-edit seeds from the copy.
B0_TB_EDIT ?= $(B0_DIR)/tb_edit

.PHONY: b0-tb-edit b0-tb-patch
b0-tb-edit: b0-source
	@test ! -e $(B0_TB_EDIT) || { echo "b0: $(B0_TB_EDIT) exists, remove it to start again"; exit 1; }
	cp -rp $(B0_SRC)/tb $(B0_TB_EDIT)

b0-tb-patch:
	@test -d $(B0_TB_EDIT) || { echo "b0: no edited bench in $(B0_TB_EDIT)"; exit 1; }
	( echo "Made by make b0-tb-patch from the A0 bench and an edited copy of the B0 bench."; \
	  for file in $$(cd tb && find . -type f | sort | sed 's|^\./||'); do \
	    test -f $(B0_TB_EDIT)/$$file || { echo "b0: $(B0_TB_EDIT)/$$file is missing" >&2; exit 1; }; \
	    diff -u --label a/tb/$$file --label b/tb/$$file tb/$$file $(B0_TB_EDIT)/$$file; \
	    test $$? -le 1 || exit 1; \
	  done ) > eco/b0/tb.patch.new || { rm -f eco/b0/tb.patch.new; exit 1; }
	mv eco/b0/tb.patch.new eco/b0/tb.patch

# FUNCTION
b0-bench: b0-bench-xfb_top

b0-bench-%: b0-source
	cd $(B0_SRC) && $(SIGNOFF) run signoff/$*_b0.toml -j $(THREADS) --only bench --out build/b0/signoff/$*

# SIGN-OFF
# A whole run of a level's B0 configuration, from the copy
B0_SIGNOFF := $(patsubst signoff/%_b0.toml,b0-signoff-%,$(B0_CONFIGS))
.PHONY: $(B0_SIGNOFF)
$(B0_SIGNOFF): b0-signoff-%: b0-source
	cd $(B0_SRC) && $(SIGNOFF) run signoff/$*_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$*_b0

# PACKER ECO
# A metal-only change on the routed A0 packer: spare cells are rewired, and
# only the nets that the change touches are routed again. B0_START may name a
# kept copy of the A0 results.
B0_PACKER := $(B0_DIR)/xfb_packer
B0_START ?= $(BUILD)/xfb_packer/pnr

# The ECO reads the patched constraints from the copy.
$(B0_PACKER)/eco.odb: $(B0_START)/final.odb $(B0_START)/final.spef \
    $(call stamp,eco/b0/packer_eco.tcl eco/b0/eco_procs.tcl eco/b0/route_held.tcl eco/b0/constraints.patch constraints/xfb_packer.sdc flow/xfb_packer.tcl $(PNR_COMMON)) \
    $(wildcard $(PNR_HOOKS)/pnr_eco_checks.tcl) | $(B0_SRC)/.patched
	@mkdir -p $(B0_PACKER)/logs
	@echo "xfb_packer: B0 ECO"
	LEVEL=xfb_packer FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(B0_PACKER) THREADS=$(THREADS) \
	CORNERS="$(REPAIR_CORNERS)" SDC=$(B0_SRC)/constraints/xfb_packer.sdc ECO_DIR=$(B0_PACKER) \
	A0_DB=$(B0_START)/final.odb A0_SPEF=$(B0_START)/final.spef PNR="$(PNR)" \
	$(PNR) eco/b0/packer_eco.tcl > $(B0_PACKER)/logs/eco.log 2>&1 || { tail -n 30 $(B0_PACKER)/logs/eco.log; rm -f $@; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(B0_PACKER)/logs/eco.log; then \
	  echo "xfb_packer: B0 ECO: a constraint matches nothing"; rm -f $@; exit 1; \
	fi

$(B0_PACKER)/eco.def $(B0_PACKER)/eco.v $(B0_PACKER)/eco.spef $(B0_PACKER)/eco_registers.tsv: $(B0_PACKER)/eco.odb
	@test -f $@

$(B0_PACKER)/eco.gds: $(B0_PACKER)/eco.def $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top xfb_packer --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --pin-layers $(GDS_PIN_LAYERS) \
	  --out $@ > $(B0_PACKER)/logs/gds.log 2>&1 || { tail -n 20 $(B0_PACKER)/logs/gds.log; exit 1; }

b0-packer: $(B0_PACKER)/eco.gds

# EQUIVALENCE
# The patched packer against its ECO netlist, with the project's equivalence
# job and the hints of the patched packer's synthesis. The job pairs registers
# by their synthesized names, so its copy of the netlist gives each spare flop
# the name of the register that it holds. A dry run cannot look into a copy
# that is not made yet.
B0_MAKE = $(if $(DRY_RUN),test -f $(B0_SRC)/Makefile || { echo "b0: $(B0_SRC) is made first"; exit 0; }; )$(MAKE) -C $(B0_SRC) BUILD=build/b0

$(B0_PACKER)/synth/synth.v: $(B0_SRC)/.patched
	+$(B0_MAKE) synth-xfb_packer

b0-synth-xfb_packer: $(B0_PACKER)/synth/synth.v

$(B0_DIR)/%/eco_eq.v: $(B0_DIR)/%/eco.v $(B0_DIR)/%/eco_registers.tsv $(B0_DIR)/%/synth/synth.v
	cp $< $@.tmp
	while IFS="$$(printf '\t')" read -r spare register; do \
	  name=$$(awk -F'\t' -v register="$$register" '$$1 == register {print $$3}' $(B0_DIR)/$*/synth/registers.tsv); \
	  test -n "$$name" || { echo "b0: no register $$register in the synthesis"; exit 1; }; \
	  grep -q " $$spare (" $@.tmp || { echo "b0: no instance $$spare in the netlist"; exit 1; }; \
	  sed -i "s|^\( *[A-Za-z0-9_]*\) $$spare (|\1 \\\\$$name (|" $@.tmp; \
	done < $(B0_DIR)/$*/eco_registers.tsv
	mv $@.tmp $@

b0-packer-eq: $(B0_PACKER)/eco_eq.v
	+$(B0_MAKE) EQ_NETLIST_xfb_packer=build/b0/xfb_packer/eco_eq.v eq-xfb_packer

# No cell moved or changed, and every layer through M1 as in A0
b0-packer-compare: $(B0_PACKER)/eco.gds $(B0_START)/final.gds
	$(PYTHON_EXE) eco/b0/compare.py --start-def $(B0_START)/final.def --def $(B0_PACKER)/eco.def \
	  --start-gds $(B0_START)/final.gds --gds $(B0_PACKER)/eco.gds --top xfb_packer \
	  --report $(B0_PACKER)/compare.txt

# PACKER VIEWS
# The top of B0 sees the B0 packer through its abstract and timing views. The
# change keeps the packer's pins, outline and blocked layers, so the abstract
# is A0's, while the timing views are written anew from the ECO's database
# and parasitics, one corner a session.
B0_PACKER_VIEWS := $(B0_PACKER)/views

$(B0_PACKER_VIEWS)/xfb_packer.lef: $(B0_START)/xfb_packer.lef
	@mkdir -p $(@D)
	cp $< $@

$(B0_PACKER_VIEWS)/final.odb $(B0_PACKER_VIEWS)/final.spef: $(B0_PACKER_VIEWS)/final.%: $(B0_PACKER)/eco.%
	@mkdir -p $(@D)
	ln -sf ../eco.$* $@

$(B0_PACKER_VIEWS)/xfb_packer_%.lib: $(B0_PACKER_VIEWS)/final.odb $(B0_PACKER_VIEWS)/final.spef \
    $(call stamp,flow/xfb_packer.tcl $(PNR_COMMON) flow/views.tcl) | $(B0_SRC)/.patched
	@mkdir -p $(@D)/logs
	@echo "xfb_packer: B0 timing view, $*"
	LEVEL=xfb_packer FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(B0_PACKER_VIEWS) THREADS=$(THREADS) \
	CORNERS=$* SDC=$(B0_SRC)/constraints/xfb_packer.sdc \
	$(PNR) flow/views.tcl > $(@D)/logs/views_$*.log 2>&1 || { tail -n 30 $(@D)/logs/views_$*.log; exit 1; }

B0_PACKER_LIBS := $(foreach corner,slow fast typical,$(B0_PACKER_VIEWS)/xfb_packer_$(corner).lib)
b0-packer-views: $(B0_PACKER_VIEWS)/xfb_packer.lef $(B0_PACKER_LIBS)

# A0 STUBS ON A ROUTED TOP
# The route stage lays the spare stubs ahead of detailed routing. A top that
# was routed without them gets them on a copy of its routed database, where
# the router moves what they block; B0_TOP_START=$(B0_TOP_STUBS) then starts
# the top's ECO from that copy.
B0_TOP_STUBS := $(B0_DIR)/xfb_top_a0_stubs

$(B0_TOP_STUBS)/final.odb: $(BUILD)/xfb_top/pnr/final.odb $(BLOCK_LEFS_xfb_top) $(BLOCK_VIEWS_xfb_top) \
    $(call stamp,eco/b0/a0_stubs.tcl flow/spare_stubs.tcl flow/stub_blockages.tcl flow/xfb_top.tcl $(PNR_COMMON))
	@mkdir -p $(B0_TOP_STUBS)/logs
	@echo "xfb_top: A0 stubs on the routed copy"
	LEVEL=xfb_top FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(B0_TOP_STUBS) THREADS=$(THREADS) \
	CORNERS="$(REPAIR_CORNERS)" SDC=constraints/xfb_top.sdc BLOCK_LEFS="$(BLOCK_LEFS_xfb_top)" A0_DB=$< \
	$(PNR) eco/b0/a0_stubs.tcl > $(B0_TOP_STUBS)/logs/stubs.log 2>&1 || { tail -n 30 $(B0_TOP_STUBS)/logs/stubs.log; exit 1; }

$(B0_TOP_STUBS)/final.def $(B0_TOP_STUBS)/final.v $(B0_TOP_STUBS)/final.spef: $(B0_TOP_STUBS)/final.odb
	@test -f $@

.PHONY: b0-top-a0-stubs
b0-top-a0-stubs: $(B0_TOP_STUBS)/final.def $(B0_TOP_STUBS)/final.spef

# TOP ECO
# The sticky overflow bit of STATUS, from spares of the routed A0 top, with
# the B0 packer's views in place of A0's. B0_TOP_START may name a kept copy of
# the A0 results.
B0_TOP := $(B0_DIR)/xfb_top
B0_TOP_START ?= $(BUILD)/xfb_top/pnr
B0_TOP_BLOCKS := $(BUILD)/xfb_slice/pnr/xfb_slice.lef $(B0_PACKER_VIEWS)/xfb_packer.lef
B0_TOP_VIEWS := $(foreach corner,slow fast typical,$(BUILD)/xfb_slice/pnr/xfb_slice_$(corner).lib) $(B0_PACKER_LIBS)

$(B0_TOP)/eco.odb: $(B0_TOP_START)/final.odb $(B0_TOP_START)/final.spef $(B0_TOP_BLOCKS) $(B0_TOP_VIEWS) \
    $(call stamp,eco/b0/top_eco.tcl eco/b0/eco_procs.tcl eco/b0/route_held.tcl constraints/xfb_top.sdc flow/xfb_top.tcl $(PNR_COMMON)) \
    $(wildcard $(PNR_HOOKS)/pnr_eco_checks.tcl) | $(B0_SRC)/.patched
	@mkdir -p $(B0_TOP)/logs
	@echo "xfb_top: B0 ECO"
	@start=$$(date +%s); \
	LEVEL=xfb_top FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(B0_TOP) THREADS=$(THREADS) \
	CORNERS="$(REPAIR_CORNERS)" SDC=$(B0_SRC)/constraints/xfb_top.sdc BLOCK_LEFS="$(B0_TOP_BLOCKS)" ECO_DIR=$(B0_TOP) \
	A0_DB=$(B0_TOP_START)/final.odb A0_SPEF=$(B0_TOP_START)/final.spef PNR="$(PNR)" \
	$(PNR) eco/b0/top_eco.tcl > $(B0_TOP)/logs/eco.log 2>&1 || { tail -n 30 $(B0_TOP)/logs/eco.log; rm -f $@; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(B0_TOP)/logs/runtime.txt
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(B0_TOP)/logs/eco.log; then \
	  echo "xfb_top: B0 ECO: a constraint matches nothing"; rm -f $@; exit 1; \
	fi

$(B0_TOP)/eco.def $(B0_TOP)/eco.v $(B0_TOP)/eco.spef $(B0_TOP)/eco_registers.tsv: $(B0_TOP)/eco.odb
	@test -f $@

# The partitions as A0's top merges them, with the B0 packer's layout
B0_TOP_GDS_BLOCKS := xfb_slice=$(BUILD)/xfb_slice/pnr/final.gds xfb_packer=$(B0_PACKER)/eco.gds

$(B0_TOP)/eco.gds: $(B0_TOP)/eco.def $(BUILD)/xfb_slice/pnr/final.gds $(B0_PACKER)/eco.gds $(B0_TOP_BLOCKS) $(call stamp,flow/gds.py)
	@echo "xfb_top: B0 GDS"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $< --top xfb_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) $(B0_TOP_BLOCKS) --gds $(GDS_CELLS) --block $(B0_TOP_GDS_BLOCKS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --pin-layers $(GDS_PIN_LAYERS) \
	  --out $@ > $(B0_TOP)/logs/gds.log 2>&1 || { tail -n 20 $(B0_TOP)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(B0_TOP)/logs/runtime.txt

# The patched top's synthesis, the netlist that its sign-off names, and the
# ECO netlist against the patched RTL as for the packer
$(B0_TOP)/synth/synth.v: $(B0_SRC)/.patched
	+$(B0_MAKE) synth-xfb_top

b0-synth-xfb_top: $(B0_TOP)/synth/synth.v

b0-top-eq: $(B0_TOP)/eco_eq.v
	+$(B0_MAKE) EQ_NETLIST_xfb_top=build/b0/xfb_top/eco_eq.v eq-xfb_top

b0-top: $(B0_TOP)/eco.gds b0-top-eq

# No cell moved or changed, and every layer through M1 as in A0
b0-top-compare: $(B0_TOP)/eco.gds $(B0_TOP_START)/final.gds
	$(PYTHON_EXE) eco/b0/compare.py --start-def $(B0_TOP_START)/final.def --def $(B0_TOP)/eco.def \
	  --start-gds $(B0_TOP_START)/final.gds --gds $(B0_TOP)/eco.gds --top xfb_top \
	  --report $(B0_TOP)/compare.txt

# TOP VIEWS
# Chip integration receives the B0 top's own abstract and timing views,
# written from the ECO's database and parasitics as the final stage and
# flow/views.tcl write A0's, with the B0 packer's views in place.
B0_TOP_VIEW_DIR := $(B0_TOP)/views

$(B0_TOP_VIEW_DIR)/final.odb $(B0_TOP_VIEW_DIR)/final.spef: $(B0_TOP_VIEW_DIR)/final.%: $(B0_TOP)/eco.%
	@mkdir -p $(@D)
	ln -sf ../eco.$* $@

$(B0_TOP_VIEW_DIR)/xfb_top.lef: $(B0_TOP_VIEW_DIR)/final.odb $(call stamp,flow/abstract.tcl flow/xfb_top.tcl $(PNR_COMMON))
	@mkdir -p $(@D)/logs
	@echo "xfb_top: B0 abstract"
	LEVEL=xfb_top FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(B0_TOP_VIEW_DIR) THREADS=$(THREADS) \
	$(PNR) flow/abstract.tcl > $(@D)/logs/abstract.log 2>&1 || { tail -n 30 $(@D)/logs/abstract.log; rm -f $@; exit 1; }

$(B0_TOP_VIEW_DIR)/xfb_top_%.lib: $(B0_TOP_VIEW_DIR)/final.odb $(B0_TOP_VIEW_DIR)/final.spef $(B0_TOP_BLOCKS) $(B0_TOP_VIEWS) \
    $(call stamp,constraints/xfb_top.sdc flow/xfb_top.tcl $(PNR_COMMON) flow/views.tcl) | $(B0_SRC)/.patched
	@mkdir -p $(@D)/logs
	@echo "xfb_top: B0 timing view, $*"
	LEVEL=xfb_top FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(B0_TOP_VIEW_DIR) THREADS=$(THREADS) \
	CORNERS=$* SDC=$(B0_SRC)/constraints/xfb_top.sdc BLOCK_LEFS="$(B0_TOP_BLOCKS)" \
	$(PNR) flow/views.tcl > $(@D)/logs/views_$*.log 2>&1 || { tail -n 30 $(@D)/logs/views_$*.log; rm -f $@; exit 1; }

B0_TOP_LIBS := $(foreach corner,slow fast typical,$(B0_TOP_VIEW_DIR)/xfb_top_$(corner).lib)

.PHONY: b0-top-views
b0-top-views: $(B0_TOP_VIEW_DIR)/xfb_top.lef $(B0_TOP_LIBS)
