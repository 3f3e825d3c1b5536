PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
LIB_SLOW ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# Run-time copies of the SRAM LEFs, with gate area on their inputs.
MACRO_LEFS ?= $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
KIT_FILES = $(KIT)/limits.tcl $(KIT)/*.lib $(KIT)/*.lef
# The kit step writes the LEF copies with limits.tcl. Without this rule a
# make that started in a clean checkout, before they existed, stopped at the
# first rule that names them: "No rule to make target
# 'build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef', needed by
# 'build/flow/6_final_ss.spef'".
$(MACRO_LEFS): $(KIT)/limits.tcl ;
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
  KIT_LIMITS=$(KIT)/limits.tcl NETLIST=$(NETLIST) SDC=$(SDC) RCX_MAX=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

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
	$(call content_stamp,$@,$(LAYOUT_COMMON) $(CLOCK_HOOKS) flow/rxeq/clock.tcl flow/rxeq/clock_leaves.tcl flow/rxeq/clock_spine.tcl $(KIT_FILES) $(LIB_FAST) $(FLOW_DIR)/3_place.stamp,$(PLATFORM_DIR) $(LIB_SLOW) $(LIB_FAST))

$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def &: $(FLOW_DIR)/4_cts.stamp
	$(call layout_run,4_cts,flow/rxeq/clock.tcl,$(FLOW_DIR)/3_place.odb,LIB_FAST=$(LIB_FAST))

# ROUTING
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) $(ROUTE_HOOKS) flow/rxeq/route.tcl $(KIT_FILES) $(LIB_FAST) $(RCX_RULES).max.calibre $(FLOW_DIR)/4_cts.stamp,$(PLATFORM_DIR) $(LIB_SLOW) $(LIB_FAST))

$(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_route.spef &: $(FLOW_DIR)/5_route.stamp
	$(call layout_run,5_route,flow/rxeq/route.tcl,$(FLOW_DIR)/4_cts.odb,LIB_FAST=$(LIB_FAST))

# FINAL VIEWS AND STREAM
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_route.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) $(FINAL_HOOKS) flow/rxeq/finish.tcl flow/rxeq/stream_pins.py $(KIT_FILES) $(CELL_GDS) $(MACRO_GDS) $(FLOW_DIR)/5_route.stamp,$(PLATFORM_DIR) $(LIB_SLOW))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/6_final.stamp
	$(call layout_run,6_final,flow/rxeq/finish.tcl,$(FLOW_DIR)/5_route.odb,CELL_GDS=$(CELL_GDS) MACRO_GDS="$(MACRO_GDS)")
	@$(PYTHON) flow/rxeq/stream_pins.py $(FLOW_DIR)/6_final.gds --top rxeq || { rm -f $(FLOW_DIR)/6_final.gds; exit 1; }

# SIGN-OFF EXTRACTION AND TIMER
# OpenROAD's own extractor and timer, as sign-off runs them, stand in for the
# router's: on run 10's layout and the same rules file the router's
# extraction read 0.28 ns less setup slack, and its timer 0.33 ns less slew on
# the worst net, than sign-off.
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
LIB_TYPICAL ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
EXTRACT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)"
corner_rules_ss = max
corner_rules_ff = min
corner_rules_tt = nom
corner_lib_ss = $(LIB_SLOW)
corner_lib_ff = $(LIB_FAST)
corner_lib_tt = $(LIB_TYPICAL)

# $(call extract_rules,corner)
define extract_rules
$$(FLOW_DIR)/%_$1.spef: $$(FLOW_DIR)/%.def flow/rxeq/extract.tcl $$(MACRO_LEFS)
	@mkdir -p $$(FLOW_DIR)/logs
	@echo "extract: $$(notdir $$@)"
	@$$(EXTRACT_ENV) EXTRACT_DEF=$$< EXTRACT_RULES=$$(RCX_RULES).$$(corner_rules_$1).calibre EXTRACT_SPEF=$$@.part \
	  $$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/rxeq/extract.tcl > $$(FLOW_DIR)/logs/$$*_$1_extract.log 2>&1 \
	  || { tail -n 20 $$(FLOW_DIR)/logs/$$*_$1_extract.log; echo "extract: $$*_$1 failed"; exit 1; }
	@mv $$@.part $$@

$$(FLOW_DIR)/%_$1_func.timer $$(FLOW_DIR)/%_$1_scan.timer &: $$(FLOW_DIR)/%.def $$(FLOW_DIR)/%_$1.spef flow/rxeq/slews.tcl $$(SDC) $$(KIT)/limits.tcl
	@mkdir -p $$(FLOW_DIR)/logs
	@for mode in func scan; do \
	  $$(EXTRACT_ENV) LIB_SLOW=$$(corner_lib_$1) TIMER_DEF=$$< TIMER_SPEF=$$(FLOW_DIR)/$$*_$1.spef \
	    SDC=$$(SDC) KIT_LIMITS=$$(KIT)/limits.tcl SIGNOFF_MODE=$$$$mode TIMER_REPORT=$$(FLOW_DIR)/$$*_$1_$$$$mode.timer \
	    $$(OPENROAD) -no_init -no_splash -threads $$(THREADS) -exit flow/rxeq/slews.tcl > $$(FLOW_DIR)/logs/$$*_$1_$$$$mode.log 2>&1 \
	    || { tail -n 20 $$(FLOW_DIR)/logs/$$*_$1_$$$$mode.log; echo "timer: $$*_$1_$$$$mode failed"; exit 1; }; \
	  head -n 2 $$(FLOW_DIR)/$$*_$1_$$$$mode.timer | sed 's/^/timer: $$*_$1 /'; \
	done
endef
$(foreach corner,ss ff tt,$(eval $(call extract_rules,$(corner))))

# ECO
# Resizes and buffers the nets that still miss a transition limit in
# sign-off's timer on the routed database, matches aclk to clk on sign-off's
# parasitics, routes the changed wires again and streams the result.
ECO_INPUTS = $(FLOW_DIR)/5_route.spef $(FLOW_DIR)/6_final_ss_func.timer $(FLOW_DIR)/6_final_ss_scan.timer
# The trunk repair lists its nets with the trunk report's own judgement.
ECO_SCRIPTS = scripts/trunk_repair_list.py scripts/trunk_report.py scripts/trunk_widen.py design.json
$(FLOW_DIR)/7_eco.stamp: $(FLOW_DIR)/6_final.odb $(ECO_INPUTS) FORCE
	$(call content_stamp,$@,$(LAYOUT_COMMON) $(FINAL_HOOKS) flow/rxeq/eco.tcl $(ECO_SCRIPTS) $(KIT_FILES) $(LIB_FAST) $(CELL_GDS) $(MACRO_GDS) $(ECO_INPUTS) $(FLOW_DIR)/6_final.stamp,$(PLATFORM_DIR) $(LIB_SLOW) $(LIB_FAST))

$(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.gds &: $(FLOW_DIR)/7_eco.stamp
	$(call layout_run,7_eco,flow/rxeq/eco.tcl,$(FLOW_DIR)/6_final.odb,LIB_FAST=$(LIB_FAST) TRUNK_REPAIR_LIST="$(PYTHON) scripts/trunk_repair_list.py" TRUNK_WIDEN="$(PYTHON) scripts/trunk_widen.py" ECO_SPEF=$(FLOW_DIR)/5_route.spef ECO_MISSES="$(FLOW_DIR)/6_final_ss_func.timer $(FLOW_DIR)/6_final_ss_scan.timer" CELL_GDS=$(CELL_GDS) MACRO_GDS="$(MACRO_GDS)")
	@$(PYTHON) flow/rxeq/stream_pins.py $(FLOW_DIR)/7_eco.gds --top rxeq || { rm -f $(FLOW_DIR)/7_eco.gds; exit 1; }

# The routed result is judged on sign-off's extraction at each corner.
ECO_TIMERS = $(foreach corner,ss ff tt,$(FLOW_DIR)/7_eco_$(corner)_func.timer $(FLOW_DIR)/7_eco_$(corner)_scan.timer)
$(FLOW_DIR)/7_eco.spef: $(FLOW_DIR)/7_eco_ss.spef
	cp $< $@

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

# The routed result's clocks are measured in OpenROAD's own timer on
# sign-off's parasitics at ss, as sign-off reads them.
$(FLOW_DIR)/7_eco_clocks.passed: $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco_ss.spef scripts/clock_report.tcl flow/rxeq/timer_setup.tcl
	@rm -f $@
	@mkdir -p $(FLOW_DIR)/logs
	@$(EXTRACT_ENV) LIB_SLOW=$(LIB_SLOW) KIT_LIMITS=$(KIT)/limits.tcl SDC=$(SDC) TIMER_DEF=$(FLOW_DIR)/7_eco.def \
	  TIMER_SPEF=$(FLOW_DIR)/7_eco_ss.spef CLOCK_REPORT=$(FLOW_DIR)/reports/7_eco_clocks.rpt \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl > $(FLOW_DIR)/logs/7_eco_clocks.log 2>&1 \
	  || { grep -h '^clocks:' $(FLOW_DIR)/logs/7_eco_clocks.log || tail -n 20 $(FLOW_DIR)/logs/7_eco_clocks.log; \
	       echo "layout: clock report on 7_eco failed, see $(FLOW_DIR)/logs/7_eco_clocks.log"; exit 1; }
	@grep -h '^clocks:' $(FLOW_DIR)/logs/7_eco_clocks.log
	@touch $@

# SRAM CORNER ESTIMATE
# The SRAM paths at ss with the temperature factor of the kit's sibling
# macro too, in OpenROAD's own timer on sign-off's parasitics at ss.
$(FLOW_DIR)/7_eco_macro_corner.passed: $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco_ss.spef scripts/macro_corner.tcl flow/rxeq/timer_setup.tcl $(SDC) $(KIT)/limits.tcl
	@rm -f $@
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@$(EXTRACT_ENV) LIB_SLOW=$(LIB_SLOW) KIT_LIMITS=$(KIT)/limits.tcl SDC=$(SDC) TIMER_DEF=$(FLOW_DIR)/7_eco.def \
	  TIMER_SPEF=$(FLOW_DIR)/7_eco_ss.spef MACRO_CORNER_REPORT=$(FLOW_DIR)/reports/macro_corner.rpt \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/macro_corner.tcl > $(FLOW_DIR)/logs/macro_corner.log 2>&1 \
	  || { grep -h '^macro_corner:' $(FLOW_DIR)/logs/macro_corner.log || tail -n 20 $(FLOW_DIR)/logs/macro_corner.log; exit 1; }
	@grep -h '^macro_corner:' $(FLOW_DIR)/logs/macro_corner.log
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
# abstract, the netlists and the functional constraints, a fourth session the
# scan constraints. The models and the abstract go to the work folder, from
# which the Makefile's steps make the views.
VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_INPUTS = $(FLOW_DIR)/7_eco.odb flow/rxeq/views.tcl $(SDC) $(KIT)/limits.tcl
VIEW_ENV = THREADS=$(THREADS) KIT_LIMITS=$(KIT)/limits.tcl SDC=$(SDC) FLOW_IN=$(FLOW_DIR)/7_eco.odb \
  VIEW_DIR=$(VIEW_DIR)
VIEW_LIB_ss = $(LIB_SLOW)
VIEW_LIB_ff = $(LIB_FAST)
VIEW_LIB_tt = $(LIB_TYPICAL)

# $(call view_session,corner,mode,log)
define view_session
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_CORNER=$1 VIEW_LIB=$(VIEW_LIB_$1) VIEW_RULES=$(RCX_RULES).$(corner_rules_$1).calibre SIGNOFF_MODE=$2 $(LAYPNR) -exit flow/rxeq/views.tcl > $(VIEW_WORK)/$3.log 2>&1 \
	  || { tail -n 20 $(VIEW_WORK)/$3.log; exit 1; }
endef

$(VIEW_WORK)/rxeq_ss.model.lib $(VIEW_WORK)/rxeq_ss.wires.txt $(VIEW_WORK)/rxeq_ss.derates.txt $(VIEW_WORK)/rxeq.model.lef $(VIEW_DIR)/rxeq.v \
  $(VIEW_DIR)/rxeq_pg.v $(VIEW_DIR)/rxeq_func.sdc &: $(VIEW_INPUTS)
	$(call view_session,ss,func,views_ss)

$(VIEW_WORK)/rxeq_ff.model.lib $(VIEW_WORK)/rxeq_ff.wires.txt $(VIEW_WORK)/rxeq_ff.derates.txt &: $(VIEW_INPUTS)
	$(call view_session,ff,func,views_ff)

$(VIEW_WORK)/rxeq_tt.model.lib $(VIEW_WORK)/rxeq_tt.wires.txt $(VIEW_WORK)/rxeq_tt.derates.txt &: $(VIEW_INPUTS)
	$(call view_session,tt,func,views_tt)

$(VIEW_DIR)/rxeq_scan.sdc: $(VIEW_INPUTS)
	$(call view_session,ss,scan,views_scan)

# VIEW TIMING
# The block's own timing at a corner, read in a session like the one that
# wrote that corner's view, for the comparison with the view's arcs.
$(VIEW_WORK)/rxeq_%.block.txt: $(VIEW_WORK)/rxeq_%.model.lib scripts/view_timing.tcl
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_LIB=$(VIEW_LIB_$*) VIEW_SPEF=$(VIEW_WORK)/rxeq_$*.router.spef SIGNOFF_MODE=func VIEW_TIMING=$@ $(LAYPNR) -exit scripts/view_timing.tcl \
	  > $(VIEW_WORK)/block_$*.log 2>&1 || { tail -n 20 $(VIEW_WORK)/block_$*.log; rm -f $@; exit 1; }
