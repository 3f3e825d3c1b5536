PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
LIB_SLOW ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# Run-time copies of the SRAM LEFs, with gate area on their inputs.
MACRO_LEFS ?= $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
KIT_FILES = $(KIT)/limits.tcl $(KIT)/*.lib $(KIT)/*.lef
CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
MACRO_GDS ?= $(SRAM_GDS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.gds $(SRAM_GDS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.gds
# Hooks of a stage stay out of the stamps of the stages before it.
CLOCK_HOOKS = $(sort $(wildcard tools/hooks/clock_*.tcl))
ROUTE_HOOKS = $(sort $(wildcard tools/hooks/route_*.tcl))
FINAL_HOOKS = $(sort $(wildcard tools/hooks/final_*.tcl))
STAGE_HOOKS = $(CLOCK_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS)
LAYOUT_COMMON = $(sort $(wildcard flow/lib/*.tcl)) flow/rxeq/setup.tcl $(sort $(filter-out $(STAGE_HOOKS),$(wildcard tools/hooks/*.tcl))) $(SDC) $(MACRO_LEFS)

LAYOUT_ENV = THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) FLOW_HOOKS=tools/hooks \
  PLATFORM_DIR=$(PLATFORM_DIR) LIB_SLOW=$(LIB_SLOW) MACRO_LEFS="$(MACRO_LEFS)" \
  KIT_LIMITS=$(KIT)/limits.tcl NETLIST=$(NETLIST) SDC=$(SDC)

# Constraints that name nothing are only warnings to the tool, so its log is searched for them.
LAYOUT_UNMATCHED = '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)'

# STAMPS
# A stage reruns only when the content of its inputs, its settings or the
# tool's version changes.
# $(call content_stamp,stamp,files,settings)
define content_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2 && echo '$3' && $(LAYPNR) -version; } | sha256sum > $1.next
	@if cmp -s $1.next $1; then rm -f $1.next; else mv $1.next $1; echo "layout: $(notdir $1) changed"; fi
endef

# $(call layout_run,stage,script,input,extra environment)
define layout_run
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $1"
	@$(LAYOUT_ENV) FLOW_IN=$3 $4 $(LAYPNR) -exit $2 > $(FLOW_DIR)/logs/$1.log 2>&1 \
	  || { tail -n 40 $(FLOW_DIR)/logs/$1.log; echo "layout: $1 failed, see $(FLOW_DIR)/logs/$1.log"; exit 1; }
	@if grep -E $(LAYOUT_UNMATCHED) $(FLOW_DIR)/logs/$1.log; then \
	  echo "layout: $1 has constraints that match nothing"; exit 1; fi
	@grep -h '^report:\|^scan:\|^pdn:' $(FLOW_DIR)/logs/$1.log || true
endef

.PHONY: FORCE
FORCE:

# FLOORPLAN
$(FLOW_DIR)/1_floorplan.stamp: $(NETLIST) $(KIT)/limits.tcl FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) flow/rxeq/floorplan.tcl flow/rxeq/pdn.tcl flow/rxeq/scan.tcl $(NETLIST) $(KIT_FILES),$(PLATFORM_DIR) $(LIB_SLOW))

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/1_floorplan.stamp
	$(call layout_run,1_floorplan,flow/rxeq/floorplan.tcl,)

# GLOBAL PLACEMENT AND SCAN CHAINS
$(FLOW_DIR)/2_gplace.stamp: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) flow/rxeq/place.tcl flow/rxeq/scan.tcl $(KIT_FILES) $(FLOW_DIR)/1_floorplan.stamp,$(PLATFORM_DIR) $(LIB_SLOW))

$(FLOW_DIR)/2_gplace.odb $(FLOW_DIR)/2_gplace.def &: $(FLOW_DIR)/2_gplace.stamp
	$(call layout_run,2_gplace,flow/rxeq/place.tcl,$(FLOW_DIR)/1_floorplan.odb,PLACE_STEP=global)

# DETAILED PLACEMENT
$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_gplace.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) flow/rxeq/place.tcl flow/rxeq/scan.tcl $(KIT_FILES) $(FLOW_DIR)/2_gplace.stamp,$(PLATFORM_DIR) $(LIB_SLOW))

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def &: $(FLOW_DIR)/3_place.stamp
	$(call layout_run,3_place,flow/rxeq/place.tcl,$(FLOW_DIR)/2_gplace.odb,PLACE_STEP=detail)

# CLOCK TREE
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) $(CLOCK_HOOKS) flow/rxeq/clock.tcl $(KIT_FILES) $(LIB_FAST) $(FLOW_DIR)/3_place.stamp,$(PLATFORM_DIR) $(LIB_SLOW) $(LIB_FAST))

$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def &: $(FLOW_DIR)/4_cts.stamp
	$(call layout_run,4_cts,flow/rxeq/clock.tcl,$(FLOW_DIR)/3_place.odb,LIB_FAST=$(LIB_FAST))

# ROUTING
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) $(ROUTE_HOOKS) flow/rxeq/route.tcl $(KIT_FILES) $(LIB_FAST) $(FLOW_DIR)/4_cts.stamp,$(PLATFORM_DIR) $(LIB_SLOW) $(LIB_FAST))

$(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_route.spef &: $(FLOW_DIR)/5_route.stamp
	$(call layout_run,5_route,flow/rxeq/route.tcl,$(FLOW_DIR)/4_cts.odb,LIB_FAST=$(LIB_FAST))

# FINAL VIEWS AND STREAM
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_route.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) $(FINAL_HOOKS) flow/rxeq/finish.tcl flow/rxeq/stream_pins.py $(KIT_FILES) $(CELL_GDS) $(MACRO_GDS) $(FLOW_DIR)/5_route.stamp,$(PLATFORM_DIR) $(LIB_SLOW))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/6_final.stamp
	$(call layout_run,6_final,flow/rxeq/finish.tcl,$(FLOW_DIR)/5_route.odb,CELL_GDS=$(CELL_GDS) MACRO_GDS="$(MACRO_GDS)")
	@$(PYTHON) flow/rxeq/stream_pins.py $(FLOW_DIR)/6_final.gds --top rxeq || { rm -f $(FLOW_DIR)/6_final.gds; exit 1; }

# ECO
# Resizes the drivers of the nets that still miss a transition limit on the
# routed database, routes their wires again and streams the result.
$(FLOW_DIR)/7_eco.stamp: $(FLOW_DIR)/6_final.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) $(FINAL_HOOKS) flow/rxeq/eco.tcl $(KIT_FILES) $(LIB_FAST) $(CELL_GDS) $(MACRO_GDS) $(FLOW_DIR)/6_final.stamp,$(PLATFORM_DIR) $(LIB_SLOW) $(LIB_FAST))

$(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.spef $(FLOW_DIR)/7_eco.gds &: $(FLOW_DIR)/7_eco.stamp
	$(call layout_run,7_eco,flow/rxeq/eco.tcl,$(FLOW_DIR)/6_final.odb,LIB_FAST=$(LIB_FAST) ECO_SPEF=$(FLOW_DIR)/5_route.spef CELL_GDS=$(CELL_GDS) MACRO_GDS="$(MACRO_GDS)")
	@$(PYTHON) flow/rxeq/stream_pins.py $(FLOW_DIR)/7_eco.gds --top rxeq || { rm -f $(FLOW_DIR)/7_eco.gds; exit 1; }

# CLOCK REPORT
# Insertion and skew of a stage's database, on extracted wires where the stage
# wrote them. The marker is written only when every clock meets its limits, so
# the next make measures a failing one again.
$(FLOW_DIR)/%_clocks.passed: $(FLOW_DIR)/%.odb scripts/clock_report.tcl
	@rm -f $@
	@mkdir -p $(FLOW_DIR)/logs
	@$(LAYOUT_ENV) FLOW_IN=$< CLOCK_REPORT=$(FLOW_DIR)/reports/$*_clocks.rpt CLOCK_SPEF=$(wildcard $(FLOW_DIR)/$*.spef) \
	  $(LAYPNR) -exit scripts/clock_report.tcl > $(FLOW_DIR)/logs/$*_clocks.log 2>&1 \
	  || { grep -h '^clocks:' $(FLOW_DIR)/logs/$*_clocks.log || tail -n 20 $(FLOW_DIR)/logs/$*_clocks.log; \
	       echo "layout: clock report on $*.odb failed, see $(FLOW_DIR)/logs/$*_clocks.log"; exit 1; }
	@grep -h '^clocks:' $(FLOW_DIR)/logs/$*_clocks.log
	@touch $@

# EARLY SIGN-OFF
# The marker is written only on a verdict that passes, so a failing report
# stays for reading and the next make runs the check again.
$(FLOW_DIR)/early.passed: $(FLOW_DIR)/3_place.def $(SDC) $(KIT)/limits.tcl signoff/rxeq.toml
	@rm -f $@
	$(SIGNOFF) run signoff/rxeq.toml --early $(FLOW_DIR)/3_place.def --out $(FLOW_DIR)/early -j $(THREADS)
	@touch $@

# PICTURE
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/3_place.def scripts/layout_picture.tcl
	@mkdir -p $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" \
	  PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }

# HAND-OFF VIEWS
# One session a corner for the timing views; the slow one also writes the
# abstract, the netlist and the functional constraints, a third session the
# scan constraints.
VIEW_DIR := $(BUILD)/views
VIEW_INPUTS = $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.spef flow/rxeq/views.tcl $(SDC) $(KIT)/limits.tcl
VIEW_ENV = THREADS=$(THREADS) KIT_LIMITS=$(KIT)/limits.tcl SDC=$(SDC) FLOW_IN=$(FLOW_DIR)/7_eco.odb \
  VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$(FLOW_DIR)/7_eco.spef

$(VIEW_DIR)/rxeq_ss.lib $(VIEW_DIR)/rxeq.lef $(VIEW_DIR)/rxeq.v $(VIEW_DIR)/rxeq_func.sdc &: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	$(VIEW_ENV) VIEW_CORNER=ss VIEW_LIB=$(LIB_SLOW) SIGNOFF_MODE=func $(LAYPNR) -exit flow/rxeq/views.tcl > $(VIEW_DIR)/views_ss.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/views_ss.log; exit 1; }

$(VIEW_DIR)/rxeq_ff.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	$(VIEW_ENV) VIEW_CORNER=ff VIEW_LIB=$(LIB_FAST) SIGNOFF_MODE=func $(LAYPNR) -exit flow/rxeq/views.tcl > $(VIEW_DIR)/views_ff.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/views_ff.log; exit 1; }

$(VIEW_DIR)/rxeq_scan.sdc: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	$(VIEW_ENV) VIEW_CORNER=ss VIEW_LIB=$(LIB_SLOW) SIGNOFF_MODE=scan $(LAYPNR) -exit flow/rxeq/views.tcl > $(VIEW_DIR)/views_scan.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/views_scan.log; exit 1; }

$(VIEW_DIR)/rxeq.gds: $(FLOW_DIR)/7_eco.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/rxeq.spef: $(FLOW_DIR)/7_eco.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

VIEWS = $(VIEW_DIR)/rxeq.gds $(VIEW_DIR)/rxeq.lef $(VIEW_DIR)/rxeq_ss.lib $(VIEW_DIR)/rxeq_ff.lib $(VIEW_DIR)/rxeq.v \
  $(VIEW_DIR)/rxeq.spef $(VIEW_DIR)/rxeq_func.sdc $(VIEW_DIR)/rxeq_scan.sdc
