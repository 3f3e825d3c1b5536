RESET_XCHECK_SIM ?= poppy sim --threads 1 --seed 1
RESET_ISOLATION_SIM ?= poppy sim --threads 1

.PHONY: reset-xcheck reset-isolation

# The four-state run needs the simulator's own four-state mode.
reset-xcheck:
	RESET_XCHECK_SIM="$(RESET_XCHECK_SIM)" $(PYTHON) scripts/reset_xcheck --out $(BUILD)/reset_xcheck

# The bench seeds itself from a plusarg, so the command names no seed.
reset-isolation:
	RESET_ISOLATION_SIM="$(RESET_ISOLATION_SIM)" $(PYTHON) scripts/reset_isolation --out $(BUILD)/reset_isolation

# LANES
# Every LANES other than 4 must stop elaboration with an error that names
# LANES. The four-lane top is elaborated first with the same files, so that a
# broken build is not taken for a refusal.
LANES_DIR = $(BUILD)/lanes
LANES_ELAB ?= poppy elab --build-threads 4
CELL_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
LANES_FILES = -f rtl/files.f $(wildcard tb/models/*.v) -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v --top rxeq

.PHONY: lanes-refused
lanes-refused:
	@mkdir -p $(LANES_DIR)
	@$(LANES_ELAB) $(LANES_FILES) -G LANES=4 > $(LANES_DIR)/lanes_4.txt 2>&1 \
	  || { grep -m 5 'error' $(LANES_DIR)/lanes_4.txt; echo "lanes-refused: LANES=4 does not elaborate"; exit 1; }
	@for lanes in 3 5; do \
	  $(LANES_ELAB) $(LANES_FILES) -G LANES=$$lanes > $(LANES_DIR)/lanes_$$lanes.txt 2>&1; status=$$?; \
	  grep -m 3 'error' $(LANES_DIR)/lanes_$$lanes.txt; \
	  if [ $$status -eq 0 ] || ! grep 'error' $(LANES_DIR)/lanes_$$lanes.txt | grep -q 'LANES'; then \
	    echo "lanes-refused: LANES=$$lanes was not refused with an error naming LANES"; exit 1; fi; \
	done
	@if $(MAKE) --no-print-directory -n synth LANES=5 > $(LANES_DIR)/synth_5.txt 2>&1 \
	  || ! grep -q 'LANES=5 is refused' $(LANES_DIR)/synth_5.txt; then \
	  cat $(LANES_DIR)/synth_5.txt; echo "lanes-refused: synthesis took LANES=5"; exit 1; fi
	@echo "lanes-refused: LANES=4 elaborates, LANES=3 and LANES=5 are refused, and synthesis refuses LANES=5"
