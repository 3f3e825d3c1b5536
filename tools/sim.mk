RESET_XCHECK_SIM ?= poppy sim --threads 1 --seed 1

.PHONY: reset-xcheck

# The four-state run needs the simulator's own four-state mode.
reset-xcheck:
	RESET_XCHECK_SIM="$(RESET_XCHECK_SIM)" $(PYTHON) scripts/reset_xcheck --out $(BUILD)/reset_xcheck
