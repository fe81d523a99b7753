# rotorua-vdec build: RTL checks, reference model, flow stages and sign-off.

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
PYTHON ?= python3

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.PHONY: all cases model-test bench reset-x ci synth floorplan pdn place early check-floorplan signoff clean

all: place

# MODEL AND TEST CASES
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# FUNCTION
bench:
	signoff run signoff/rotorua_vdec.toml --only lock,design,bench

reset-x:
	bash tb/reset_x.sh

include flow/synth.mk
include flow/pnr.mk

# CI
ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr
