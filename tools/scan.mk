SCAN_SHIFT_SIM ?= poppy sim --threads 4 --seed 1
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v

.PHONY: scan-shift

# Poppy's four-state run takes about a second on the placed netlist, where a
# build through poppy verilate took 4 s and its run another 7.
scan-shift:
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" $(PYTHON) scripts/scan_shift --netlist $(SCAN_NETLIST) \
	  --out $(BUILD)/scan_shift/$(basename $(notdir $(SCAN_NETLIST)))
