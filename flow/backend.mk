# CLOCK TREE, ROUTING AND LAYOUT
# Each stage keeps its log, wall time and peak memory beside its checkpoint.
define backend_stage
@mkdir -p $(PNR_DIR)
$(PNR_ENV) /usr/bin/time -f '$(1): %e s, %M kB peak' -o $(PNR_DIR)/$(2).time $(PNR_OPENROAD) flow/$(1).tcl \
  > $(PNR_DIR)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(2).log; cat $(PNR_DIR)/$(2).time; exit 1; }
@cat $(PNR_DIR)/$(2).time
endef

BACKEND_SDC := constraints/func.sdc constraints/capture.sdc constraints/shift.sdc

$(STAMPS)/cts.sum: FORCE
	$(call content_stamp,flow/cts.tcl flow/scenes.tcl flow/common.tcl $(BACKEND_SDC))

$(STAMPS)/route.sum: FORCE
	$(call content_stamp,flow/route.tcl flow/scenes.tcl flow/common.tcl $(BACKEND_SDC))

$(STAMPS)/eco.sum: FORCE
	$(call content_stamp,flow/eco.tcl flow/extract.tcl flow/test_clock.tcl flow/scenes.tcl flow/common.tcl $(BACKEND_SDC))

$(STAMPS)/antenna.sum: FORCE
	$(call content_stamp,flow/antenna.tcl flow/scenes.tcl flow/common.tcl)

$(STAMPS)/finish.sum: FORCE
	$(call content_stamp,flow/finish.tcl flow/seal_fill.py flow/common.tcl)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_scan.odb $(STAMPS)/cts.sum
	$(call backend_stage,cts,4_cts)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_cts.odb $(STAMPS)/route.sum
	$(call backend_stage,route,5_route)

# Antenna repair after detailed routing, in a session of its own.
$(PNR_DIR)/5_antenna.odb: $(PNR_DIR)/5_route.odb $(STAMPS)/antenna.sum
	$(call backend_stage,antenna,5_antenna)

# Slew, capacitance, timing and antenna repair on the routed database, with only the changed nets routed again.
$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/5_antenna.odb $(STAMPS)/eco.sum
	$(call backend_stage,eco,6_eco)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.gds &: $(PNR_DIR)/6_eco.odb $(STAMPS)/finish.sum
	$(call backend_stage,finish,6_finish)

.PHONY: cts route antenna eco gds
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
antenna: $(PNR_DIR)/5_antenna.odb
eco: $(PNR_DIR)/6_eco.odb
gds: $(PNR_DIR)/final.gds
