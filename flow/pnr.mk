PNR_DIR ?= $(or $(BUILD),build)/pnr
PNR_NETLIST ?= $(or $(SYNTH_DIR),build/synth)/rotorua_vdec.v
PNR_SDC ?= constraints/func.sdc
PNR_OPENROAD ?= openroad -exit -threads $(or $(THREADS),4) -no_init
PNR_ENV = PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC)

# Each stage keeps its log, wall time and peak memory beside its checkpoint and shows the tail when it fails.
define pnr_stage
@mkdir -p $(PNR_DIR)
$(PNR_ENV) /usr/bin/time -f '$(1): %e s, %M kB peak' -o $(PNR_DIR)/$(2).time $(PNR_OPENROAD) flow/$(1).tcl \
  > $(PNR_DIR)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(2).log; exit 1; }
@cat $(PNR_DIR)/$(2).time
endef

$(STAMPS)/floorplan.sum: FORCE
	$(call content_stamp,flow/floorplan.tcl flow/common.tcl)

$(STAMPS)/pdn.sum: FORCE
	$(call content_stamp,flow/pdn.tcl)

$(STAMPS)/place.sum: FORCE
	$(call content_stamp,flow/place.tcl flow/spares.tcl flow/spare_plan.tcl flow/picture.py $(PNR_SDC))

$(STAMPS)/stitch.sum: FORCE
	$(call content_stamp,flow/stitch.tcl flow/scan.tcl)

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(STAMPS)/floorplan.sum
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(STAMPS)/pdn.sum
	$(call pnr_stage,pdn,2_pdn)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_pdn.odb $(STAMPS)/place.sum
	$(call pnr_stage,place,3_place)

.PHONY: floorplan pdn place check-floorplan
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb

check-floorplan: $(PNR_DIR)/3_place.odb
	PNR_DIR=$(PNR_DIR) $(PNR_OPENROAD) scripts/check_floorplan.tcl

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/3_place.odb $(STAMPS)/stitch.sum
	$(call pnr_stage,stitch,3_scan)

.PHONY: scan
scan: $(PNR_DIR)/3_scan.odb
