BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
LANES ?=

# The design is built for four lanes, and the RTL stops at elaboration on any other count.
ifneq ($(filter-out 4,$(LANES)),)
$(error LANES=$(LANES) is refused: only 4 lanes are built)
endif

KIT := $(BUILD)/kit
SYNTH := $(BUILD)/synth
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f 2>/dev/null)

# CONTENT STAMPS
# A stamp is rewritten only when the md5 of its inputs changes, so a file that is touched
# but not changed rebuilds nothing. Missing inputs make md5sum fail, and the rule with it.
define stamp
	@mkdir -p $(@D)
	@{ $(2) md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: kit synth FORCE
FORCE:

# KIT LIMITS
KIT_INPUTS := scripts/kit_limits.py $(SLOW_LIB) $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	$(SRAM_LIBS)/sky130_sram_2kbyte_1rw1r_32x512_8_*.lib \
	$(SRAM_LIBS)/sky130_sram_1kbyte_1rw1r_32x256_8_*.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

$(KIT)/inputs.md5: FORCE
	$(call stamp,$(KIT_INPUTS),$(PYTHON) --version;)

$(KIT)/limits.tcl: $(KIT)/inputs.md5
	$(PYTHON) scripts/kit_limits.py --out $(KIT)

kit: $(KIT)/limits.tcl

# SYNTHESIS
# The run-time SRAM views are globbed when the recipe runs, after the kit rule has written them.
SYNTH_INPUTS = tools/synth.tcl constraints/rxeq.sdc /opt/signoff/sdc.tcl rtl/files.f $(RTL_FILES) \
	$(SLOW_LIB) $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(PLATFORM)/config.mk $(KIT)/limits.tcl $(KIT)/*.lib

$(SYNTH)/inputs.md5: FORCE | $(KIT)/limits.tcl
	$(call stamp,$(SYNTH_INPUTS),gatesyn --version; echo LANES=$(LANES);)

$(SYNTH)/rxeq.v: $(SYNTH)/inputs.md5
	rm -f $@ $(SYNTH)/counts.txt
	LANES=$(LANES) gatesyn tools/synth.tcl $(BUILD) $(THREADS) > $(SYNTH)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-046" $(SYNTH)/synth.log
	@cat $(SYNTH)/counts.txt

synth: $(SYNTH)/rxeq.v
