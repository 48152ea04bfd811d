# Lleida-XFB transform-feedback capture unit

LEVELS := xfb_slice xfb_packer xfb_top
BUILD := build
THREADS ?= 4

include tools/tools.mk
include flow/flow.mk

.PHONY: all lint sim test ci signoff clean

all: $(foreach l,$(LEVELS),place-$(l))

clean:
	rm -rf $(BUILD)/*
