# rotorua-vdec build: RTL checks, reference model, flow stages and sign-off.

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
PYTHON ?= python3

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.DELETE_ON_ERROR:

.PHONY: all test cases model-test bench reset-x pause-sweep formal ci early check-scan check-spares signoff antenna-strict clean FORCE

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

# PAUSE BEFORE A PRECINCT
# Not run by CI: about half an hour of Verilator runs, THREADS at a time, which write runs/pause/pause_sweep.rst.
pause-sweep:
	$(PYTHON) scripts/pause_sweep.py --work $(abspath $(BUILD))/pause --jobs $(THREADS)

# PROOFS AND THE RESET OF EVERY REGISTER
# sby runs from tb/formal, where its file list is relative. mutants.sh then shows each check failing on its mutant.
FORMAL_DIR := $(abspath $(BUILD))/formal
formal:
	mkdir -p $(FORMAL_DIR)
	cd tb/formal && sby -f -d $(FORMAL_DIR)/pbuf intent.sby pbuf > $(FORMAL_DIR)/pbuf.log
	cd tb/formal && sby -f -d $(FORMAL_DIR)/front intent.sby front > $(FORMAL_DIR)/front.log
	cd tb/formal && sby -f -d $(FORMAL_DIR)/counter intent.sby counter > $(FORMAL_DIR)/counter.log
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

check-spares: $(PNR_DIR)/3_scan.odb
	ODB=$(PNR_DIR)/3_scan.odb $(PNR_OPENROAD) scripts/spare_reach.tcl

# BAD INPUTS OF THE SCAN CHECKS
# Each check must fail on an input that breaks its rule: a database whose clock gates all shift on the first edge,
# and a chain report that puts chain 3 in group A.
check-scan-bad: $(PNR_DIR)/3_scan.odb
	@mkdir -p $(BUILD)/tests
	ODB=$(PNR_DIR)/3_scan.odb OUT=$(BUILD)/tests/one_edge.odb $(PNR_OPENROAD) tests/scan/one_edge.tcl \
	  > $(BUILD)/tests/one_edge.log 2>&1 || { tail -20 $(BUILD)/tests/one_edge.log; exit 1; }
	if ODB=$(BUILD)/tests/one_edge.odb $(PNR_OPENROAD) scripts/scan_groups.tcl > $(BUILD)/tests/scan_groups.log 2>&1; \
	  then echo "scan_groups.tcl passed a database that shifts every scan flip-flop on one edge"; exit 1; fi
	grep "^FAIL: group A shifts 100.0%" $(BUILD)/tests/scan_groups.log
	sed 's/^3\tB\t/3\tA\t/' $(PNR_DIR)/scan_chains.rpt > $(BUILD)/tests/chain_3_in_a.rpt
	if SHIFT_DB=$(PNR_DIR)/3_scan.odb CHAIN_REPORT=$(BUILD)/tests/chain_3_in_a.rpt SHIFT_DIR=$(BUILD)/tests/scan \
	  bash scripts/scan_shift.sh > $(BUILD)/tests/scan_shift.log 2>&1; \
	  then echo "scan_shift.sh passed a chain report with chain 3 in group A"; exit 1; fi
	grep "chain 3 is in group A" $(BUILD)/tests/scan_shift.log

# TOPMETAL2 WIDE-SPACE CHECK
# Sign-off's drc check passed two wide TopMetal2 ring segments 3 um apart (TM2.bR, run M): scripts/tm2_wide_space.py
# stands in for the rule, on the power grid here and on the final GDS in the full run. The bad input adds a wide and a
# narrow bar 3 um beside the inner south ring, and the check must find both.
check-grid: $(PNR_DIR)/2_pdn.odb
	$(PYTHON) scripts/tm2_wide_space.py --odb $(PNR_DIR)/2_pdn.odb --work $(BUILD)/tests/grid

check-grid-bad: check-grid
	$(PYTHON) tests/grid/wide_bars.py $(BUILD)/tests/grid/grid.gds $(BUILD)/tests/grid/wide_bars.gds
	if $(PYTHON) scripts/tm2_wide_space.py --gds $(BUILD)/tests/grid/wide_bars.gds > $(BUILD)/tests/grid/wide_bars.log; \
	  then cat $(BUILD)/tests/grid/wide_bars.log; echo "tm2_wide_space.py passed two bars 3 um beside a 10 um ring"; exit 1; fi
	cat $(BUILD)/tests/grid/wide_bars.log
	grep -q "^\[tm2_wide_space\] 2 markers" $(BUILD)/tests/grid/wide_bars.log

# BAD INPUT OF THE SPARE CHECK
# A database without the spare island in the middle of the east band.
check-spares-bad: $(PNR_DIR)/3_scan.odb
	@mkdir -p $(BUILD)/tests
	ODB=$(PNR_DIR)/3_scan.odb OUT=$(BUILD)/tests/no_spare_20.odb ISLAND=spare_20 $(PNR_OPENROAD) \
	  tests/spares/drop_island.tcl > $(BUILD)/tests/drop_island.log 2>&1 || { tail -20 $(BUILD)/tests/drop_island.log; exit 1; }
	if ODB=$(BUILD)/tests/no_spare_20.odb $(PNR_OPENROAD) scripts/spare_reach.tcl > $(BUILD)/tests/spare_reach.log 2>&1; \
	  then echo "spare_reach.tcl passed a database without island spare_20"; exit 1; fi
	grep "^FAIL: spare_20 has no flop" $(BUILD)/tests/spare_reach.log
	grep "^SPARE REACH FAIL" $(BUILD)/tests/spare_reach.log

# CI
test: model-test bench reset-x formal check-floorplan check-scan check-scan-bad check-spares check-spares-bad check-grid \
  check-grid-bad early

ci:
	bash .ci/run

# FULL RUN
# Every check runs even when one before it fails, so that one run lists every miss; the target fails at the end.
SIGNOFF_DIR := $(BUILD)/signoff/rotorua_vdec
signoff: $(PNR_DIR)/final.gds views
	status=0; \
	signoff run signoff/rotorua_vdec.toml || status=1; \
	$(PYTHON) scripts/tm2_wide_space.py --gds $(PNR_DIR)/final.gds || status=1; \
	signoff run signoff/rotorua_vdec_shift.toml --only power,ir || status=1; \
	RUN="$(RUN)" $(PYTHON) scripts/ir_maps.py || status=1; \
	SHIFT_DB=$(PNR_DIR)/final.odb CHAIN_REPORT=$(PNR_DIR)/scan_chains.rpt SHIFT_DIR=$(BUILD)/scan \
	  bash scripts/scan_shift.sh || status=1; \
	CAPTURE_DB=$(PNR_DIR)/final.odb CHAIN_REPORT=$(PNR_DIR)/scan_chains.rpt SHIFT_DIR=$(BUILD)/scan \
	  CAPTURE_DIR=$(BUILD)/capture SPEF_DIR=$(SIGNOFF_DIR)/parasitics THREADS=$(THREADS) \
	  bash scripts/scan_capture.sh || status=1; \
	ODB=$(PNR_DIR)/final.odb SPEF_DIR=$(SIGNOFF_DIR)/parasitics $(PNR_OPENROAD) scripts/clock_tree_report.tcl || status=1; \
	ODB=$(PNR_DIR)/final.odb $(PNR_OPENROAD) scripts/hold_buffers.tcl || status=1; \
	ODB=$(PNR_DIR)/final.odb $(PNR_OPENROAD) scripts/utilization.tcl || status=1; \
	ODB=$(PNR_DIR)/final.odb $(PNR_OPENROAD) scripts/spare_reach.tcl || status=1; \
	ODB=$(PNR_DIR)/final.odb $(PNR_OPENROAD) scripts/area_classes.tcl || status=1; \
	exit $$status

# STRICT ANTENNA RUN
# The kit's antenna deck without the diode credit of gates reached only through a higher metal, on the final GDS.
antenna-strict: $(PNR_DIR)/final.gds
	GDS=$(PNR_DIR)/final.gds ANTENNA_DIR=$(BUILD)/antenna bash scripts/antenna_strict.sh

# HAND-OFF DOCUMENTS AND EXIT CHECKS
# They read a finished run as it stands and never start the flow: RUN_DIR is its build folder and RUN names it in the
# documents. Their own output goes to this build folder, doc/ and runs/ir/.
RUN_DIR ?= $(BUILD)
RUN ?= the build at commit $(shell git rev-parse --short HEAD 2>/dev/null)
.PHONY: check-grid check-grid-bad pad-order spare-cells scan-shift scan-capture scan-capture-late scan-protocol shift-activity ir-maps check-scan-bad check-spares-bad

pad-order:
	ODB=$(RUN_DIR)/pnr/final.odb RUN="$(RUN)" $(PNR_OPENROAD) scripts/pad_order.tcl

spare-cells:
	ODB=$(RUN_DIR)/pnr/final.odb RUN="$(RUN)" $(PNR_OPENROAD) scripts/spare_cells.tcl

scan-shift:
	SHIFT_DB=$(RUN_DIR)/pnr/final.odb CHAIN_REPORT=$(RUN_DIR)/pnr/scan_chains.rpt SHIFT_DIR=$(BUILD)/scan \
	  SPEF_DIR=$(RUN_DIR)/signoff/rotorua_vdec/parasitics THREADS=$(THREADS) bash scripts/scan_shift.sh

scan-capture:
	CAPTURE_DB=$(RUN_DIR)/pnr/final.odb CHAIN_REPORT=$(RUN_DIR)/pnr/scan_chains.rpt SHIFT_DIR=$(RUN_DIR)/scan \
	  CAPTURE_DIR=$(BUILD)/capture SPEF_DIR=$(RUN_DIR)/signoff/rotorua_vdec/parasitics THREADS=$(THREADS) \
	  bash scripts/scan_capture.sh

# The capture simulation must fail when one group's scan flip-flops are clocked later than the hold margin allows.
LATE_GROUP ?= B
LATE_NS ?= 2.0
scan-capture-late:
	@mkdir -p $(BUILD)/tests
	if CAPTURE_DB=$(RUN_DIR)/pnr/final.odb CHAIN_REPORT=$(RUN_DIR)/pnr/scan_chains.rpt SHIFT_DIR=$(RUN_DIR)/scan \
	  CAPTURE_DIR=$(BUILD)/capture SPEF_DIR=$(RUN_DIR)/signoff/rotorua_vdec/parasitics THREADS=$(THREADS) \
	  CAPTURE_LATE_GROUP=$(LATE_GROUP) CAPTURE_LATE_NS=$(LATE_NS) \
	  bash scripts/scan_capture.sh > $(BUILD)/tests/scan_capture_late.log 2>&1; \
	  then echo "scan_capture.sh passed with group $(LATE_GROUP) clocked $(LATE_NS) ns late"; exit 1; fi
	grep "^FAIL: late captured" $(BUILD)/tests/scan_capture_late.log

scan-protocol:
	CHAIN_REPORT=$(RUN_DIR)/pnr/scan_chains.rpt SHIFT_DIR=$(BUILD)/scan RUN="$(RUN)" $(PYTHON) scripts/scan_protocol.py

shift-activity:
	SHIFT_POWER_ACTIVITY=$(RUN_DIR)/signoff/rotorua_vdec_shift/activity/activity.tcl \
	  SHIFT_ACTIVITY=$(BUILD)/scan/shift_activity.vcd SHIFT_NETLIST=$(BUILD)/scan/rotorua_vdec.v \
	  CHAIN_REPORT=$(RUN_DIR)/pnr/scan_chains.rpt $(PYTHON) scripts/shift_activity.py

ir-maps:
	SIGNOFF_DIR=$(RUN_DIR)/signoff IR_MAP_DIR=runs/ir RUN="$(RUN)" $(PYTHON) scripts/ir_maps.py

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/views
