RESET_XCHECK_SIM ?= poppy sim --threads 1 --seed 1
RESET_ISOLATION_SIM ?= poppy sim --threads 1

.PHONY: reset-xcheck reset-isolation

# The four-state run needs the simulator's own four-state mode.
reset-xcheck:
	RESET_XCHECK_SIM="$(RESET_XCHECK_SIM)" $(PYTHON) scripts/reset_xcheck --out $(BUILD)/reset_xcheck

# The bench seeds itself from a plusarg, so the command names no seed.
reset-isolation:
	RESET_ISOLATION_SIM="$(RESET_ISOLATION_SIM)" $(PYTHON) scripts/reset_isolation --out $(BUILD)/reset_isolation
