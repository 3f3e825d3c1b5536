LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

include tools/synth.mk
include tools/layout.mk
include tools/eqcheck.mk
include tools/sim.mk
include tools/scan.mk
