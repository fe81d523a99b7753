# rotorua-vdec build: RTL checks, reference model, flow stages and sign-off.

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
PYTHON ?= python3

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.DELETE_ON_ERROR:

.PHONY: all test cases model-test bench reset-x formal ci early check-scan signoff antenna-strict clean FORCE

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which changes only when their content does, so a fresh checkout with new
# file dates does not redo a stage whose inputs are unchanged.
STAMPS := $(BUILD)/stamps
define content_stamp
@mkdir -p $(STAMPS)
@cat $(1) | md5sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

all: place

# MODEL AND TEST CASES
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# FUNCTION
bench:
	signoff run signoff/rotorua_vdec.toml --only lock,design,bench,coverage,mutants

reset-x:
	bash tb/reset_x.sh

# PROOFS AND THE RESET OF EVERY REGISTER
# sby runs from tb/formal, where its file list is relative. mutants.sh then shows each check failing on its mutant.
FORMAL_DIR := $(abspath $(BUILD))/formal
formal:
	mkdir -p $(FORMAL_DIR)
	cd tb/formal && sby -f -d $(FORMAL_DIR)/pbuf intent.sby pbuf > $(FORMAL_DIR)/pbuf.log
	cd tb/formal && sby -f -d $(FORMAL_DIR)/front intent.sby front > $(FORMAL_DIR)/front.log
	bash tb/reset_regs.sh
	FORMAL_DIR=$(FORMAL_DIR) bash tb/formal/mutants.sh

include flow/synth.mk
include flow/pnr.mk
include flow/backend.mk
include flow/views.mk

# EARLY SIGN-OFF AND FLOORPLAN RULES ON THE PLACED, SCAN-STITCHED DATABASE
early: $(PNR_DIR)/3_scan.odb
	signoff run signoff/rotorua_vdec.toml --early $(PNR_DIR)/3_scan.odb

check-scan: $(PNR_DIR)/3_scan.odb
	ODB=$(PNR_DIR)/3_scan.odb $(PNR_OPENROAD) scripts/scan_groups.tcl

# CI
test: model-test bench reset-x formal check-floorplan check-scan early

ci:
	bash .ci/run

# FULL RUN
# Every check runs even when one before it fails, so that one run lists every miss; the target fails at the end.
SIGNOFF_DIR := $(BUILD)/signoff/rotorua_vdec
signoff: $(PNR_DIR)/final.gds views
	status=0; \
	signoff run signoff/rotorua_vdec.toml || status=1; \
	signoff run signoff/rotorua_vdec_shift.toml --only power,ir || status=1; \
	$(PYTHON) scripts/ir_maps.py || status=1; \
	SHIFT_DB=$(PNR_DIR)/final.odb CHAIN_REPORT=$(PNR_DIR)/scan_chains.rpt SHIFT_DIR=$(BUILD)/scan \
	  bash scripts/scan_shift.sh || status=1; \
	ODB=$(PNR_DIR)/final.odb SPEF_DIR=$(SIGNOFF_DIR)/parasitics $(PNR_OPENROAD) scripts/clock_tree_report.tcl || status=1; \
	ODB=$(PNR_DIR)/final.odb $(PNR_OPENROAD) scripts/hold_buffers.tcl || status=1; \
	ODB=$(PNR_DIR)/final.odb $(PNR_OPENROAD) scripts/utilization.tcl || status=1; \
	exit $$status

# STRICT ANTENNA RUN
# The kit's antenna deck without the diode credit of gates reached only through a higher metal, on the final GDS.
antenna-strict: $(PNR_DIR)/final.gds
	GDS=$(PNR_DIR)/final.gds ANTENNA_DIR=$(BUILD)/antenna bash scripts/antenna_strict.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/views
