# STEPPING B0
# B0 is built from a patched copy of the A0 sources, so that the committed
# files still rebuild A0. The copy holds the make files too and runs them with
# stamps of its own. Its build folder is a link to the project's.
BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

B0_DIR := $(BUILD)/b0
B0_SRC := $(B0_DIR)/src
B0_SOURCES := rtl tb models designs constraints signoff tools flow eco Makefile
B0_PATCHES := eco/b0/rtl.patch eco/b0/tb.patch eco/b0/constraints.patch
B0_CONFIGS := eco/b0/xfb_top_b0.toml eco/b0/xfb_packer_b0.toml

.PHONY: b0-source b0-bench b0-packer b0-synth-xfb_packer b0-packer-eq b0-packer-compare

# Times are kept, so that only the patched files look new to the build.
$(B0_SRC)/.patched: $(call stamp,$(B0_PATCHES) $(B0_CONFIGS) $(shell find $(B0_SOURCES)))
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -rp $(B0_SOURCES) $(B0_SRC)/
	cp $(B0_CONFIGS) $(B0_SRC)/signoff/
	for patch in $(B0_PATCHES); do patch -d $(B0_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -s $(abspath $(BUILD)) $(B0_SRC)/build
	touch $@

b0-source: $(B0_SRC)/.patched

# FUNCTION
b0-bench: b0-bench-xfb_top

b0-bench-%: b0-source
	cd $(B0_SRC) && $(SIGNOFF) run signoff/$*_b0.toml -j $(THREADS) --only bench --out build/b0/signoff/$*

# SIGN-OFF
# A whole run of a level's B0 configuration, from the copy
B0_SIGNOFF := $(patsubst eco/b0/%_b0.toml,b0-signoff-%,$(B0_CONFIGS))
.PHONY: $(B0_SIGNOFF)
$(B0_SIGNOFF): b0-signoff-%: b0-source
	cd $(B0_SRC) && $(SIGNOFF) run signoff/$*_b0.toml -j $(SIGNOFF_JOBS) --out build/signoff/$*_b0

# PACKER ECO
# A metal-only change on the routed A0 packer: spare cells are rewired, and
# only the nets that the change touches are routed again. B0_START may name a
# kept copy of the A0 results.
B0_PACKER := $(B0_DIR)/xfb_packer
B0_START ?= $(BUILD)/xfb_packer/pnr

# The ECO reads the patched constraints from the copy.
$(B0_PACKER)/eco.odb: $(B0_START)/final.odb $(B0_START)/final.spef \
    $(call stamp,eco/b0/packer_eco.tcl eco/b0/constraints.patch constraints/xfb_packer.sdc flow/xfb_packer.tcl $(PNR_COMMON)) \
    | $(B0_SRC)/.patched
	@mkdir -p $(B0_PACKER)/logs
	@echo "xfb_packer: B0 ECO"
	LEVEL=xfb_packer FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(B0_PACKER) THREADS=$(THREADS) \
	CORNERS="$(REPAIR_CORNERS)" SDC=$(B0_SRC)/constraints/xfb_packer.sdc ECO_DIR=$(B0_PACKER) \
	A0_DB=$(B0_START)/final.odb A0_SPEF=$(B0_START)/final.spef \
	$(PNR) eco/b0/packer_eco.tcl > $(B0_PACKER)/logs/eco.log 2>&1 || { tail -n 30 $(B0_PACKER)/logs/eco.log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(B0_PACKER)/logs/eco.log; then \
	  echo "xfb_packer: B0 ECO: a constraint matches nothing"; rm -f $@; exit 1; \
	fi

$(B0_PACKER)/eco.def $(B0_PACKER)/eco.v $(B0_PACKER)/eco_registers.tsv: $(B0_PACKER)/eco.odb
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

$(B0_PACKER)/eco_eq.v: $(B0_PACKER)/eco.v $(B0_PACKER)/eco_registers.tsv $(B0_PACKER)/synth/synth.v
	cp $< $@.tmp
	while IFS="$$(printf '\t')" read -r spare register; do \
	  name=$$(awk -F'\t' -v register="$$register" '$$1 == register {print $$3}' $(B0_PACKER)/synth/registers.tsv); \
	  test -n "$$name" || { echo "b0: no register $$register in the synthesis"; exit 1; }; \
	  grep -q " $$spare (" $@.tmp || { echo "b0: no instance $$spare in the netlist"; exit 1; }; \
	  sed -i "s|^\( *[A-Za-z0-9_]*\) $$spare (|\1 \\\\$$name (|" $@.tmp; \
	done < $(B0_PACKER)/eco_registers.tsv
	mv $@.tmp $@

b0-packer-eq: $(B0_PACKER)/eco_eq.v
	+$(B0_MAKE) EQ_NETLIST_xfb_packer=build/b0/xfb_packer/eco_eq.v eq-xfb_packer

# No cell moved or changed, and every layer through M1 as in A0
b0-packer-compare: $(B0_PACKER)/eco.gds $(B0_START)/final.gds
	$(PYTHON_EXE) eco/b0/compare.py --start-def $(B0_START)/final.def --def $(B0_PACKER)/eco.def \
	  --start-gds $(B0_START)/final.gds --gds $(B0_PACKER)/eco.gds --top xfb_packer \
	  --report $(B0_PACKER)/compare.txt
