# ----------------------------------------------------------------------------
# Makefile
# Physical flow of the hardened partition
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN   ?= branch
THREADS  ?= 4
BUILD    := build/$(DESIGN)
OPENROAD ?= openroad
PYTHON   ?= python3

FLOW_HOME     ?= /opt/orfs/flow
DESIGN_CONFIG := $(CURDIR)/flow/$(DESIGN)/config.mk
include $(DESIGN_CONFIG)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
SDC_FILES = $(wildcard $(dir $(SDC_FILE))*.sdc)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: all synth floorplan place check early cts route finish gds clean
all: floorplan place check equivalence

synth:     $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/floorplan.png
place:     $(BUILD)/place/placed.png
check:     $(BUILD)/place/check.txt

cts route finish gds:
	@echo "$@: not built yet; the flow ends at placement."
	@false

include tools/flow.mk

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
%.png: %.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
$(BUILD)/place/check.txt: $(BUILD)/place/placed.def $(BUILD)/floorplan/floorplan.def scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --config $(DESIGN_CONFIG) \
	  --floorplan $(BUILD)/floorplan/floorplan.def --placed $(BUILD)/place/placed.def \
	  $(addprefix --liberty ,$(SLOW_LIB_FILES)) $(LEF_FILES) | tee $@

early: $(BUILD)/place/placed.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equivalence $(BUILD)/early
