BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
LANES ?=
EQ_NETLIST ?= $(BUILD)/synth/rxeq.v
EQ_DIR ?= $(BUILD)/equiv
EQ_WALL ?= 3600

.PHONY: equiv

# The synthesized netlist is proved against the RTL, and any other netlist against the
# synthesized one. Only exit 0 of every job passes.
equiv: $(EQ_NETLIST) $(BUILD)/synth/rxeq.v $(BUILD)/kit/limits.tcl
	EQ_NETLIST=$(EQ_NETLIST) EQ_SYNTH=$(BUILD)/synth/rxeq.v EQ_DIR=$(EQ_DIR) KIT=$(BUILD)/kit \
		THREADS=$(THREADS) EQ_WALL=$(EQ_WALL) LANES=$(LANES) PYTHON=$(PYTHON) tools/eqcheck/run.sh
