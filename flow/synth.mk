# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
RTL_FILES := rtl/vdec_pkg.sv $(filter-out rtl/vdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS := flow/synth.tcl $(RTL_FILES)

.PHONY: synth
synth: $(SYNTH_DIR)/rotorua_vdec.v

$(STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(SYNTH_DIR)/rotorua_vdec.v: $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
	  /usr/bin/time -f 'synth: %e s, %M kB peak' -o $(SYNTH_DIR)/synth.time yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	@cat $(SYNTH_DIR)/synth.time
