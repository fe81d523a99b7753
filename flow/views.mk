# HAND-OFF VIEWS
# The abstract, netlists, SPEF and SDC come from one session, and each corner's timing model from a session of its own.
# Logs, wall time and peak memory are kept beside the checkpoints, so the views folder holds only the views.
VIEWS_DIR ?= $(or $(BUILD),build)/views
VIEWS_INPUT ?= $(PNR_DIR)/final.odb
VIEWS_ENV = $(PNR_ENV) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
VIEWS_CORNERS := slow typical fast

define views_stage
@mkdir -p $(PNR_DIR) $(VIEWS_DIR)
$(VIEWS_ENV) VIEWS_CORNER=$(1) /usr/bin/time -f '$(2): %e s, %M kB peak' -o $(PNR_DIR)/$(2).time \
  $(PNR_OPENROAD) flow/views.tcl > $(PNR_DIR)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(2).log; cat $(PNR_DIR)/$(2).time; exit 1; }
@cat $(PNR_DIR)/$(2).time
endef

$(STAMPS)/views.sum: FORCE
	$(call content_stamp,flow/views.tcl flow/common.tcl $(VIEWS_SDC))

VIEWS_PHYSICAL := $(addprefix $(VIEWS_DIR)/rotorua_vdec,.lef .v _pg.v _slow.spef _typical.spef _fast.spef) \
  $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_SDC)))
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rotorua_vdec_$(corner).lib)

$(VIEWS_PHYSICAL) &: $(VIEWS_INPUT) $(STAMPS)/views.sum
	$(call views_stage,,7_views)

# Each model reads its own corner's parasitics.
$(VIEWS_MODELS): $(VIEWS_DIR)/rotorua_vdec_%.lib: $(VIEWS_INPUT) $(STAMPS)/views.sum \
  $(VIEWS_DIR)/rotorua_vdec_%.spef
	$(call views_stage,$*,7_views_$*)

.PHONY: views
views: $(VIEWS_PHYSICAL) $(VIEWS_MODELS)
