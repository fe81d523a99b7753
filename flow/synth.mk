# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
RTL_FILES := rtl/vdec_pkg.sv $(filter-out rtl/vdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))

synth: $(SYNTH_DIR)/rotorua_vdec.v

$(SYNTH_DIR)/rotorua_vdec.v: flow/synth.tcl $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
	  yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
