BUILD ?= build
THREADS ?= 8

NETLIST := $(BUILD)/synth/rxeq.v
SDC := constraints/rxeq.sdc
KIT := $(BUILD)/kit
FLOW_DIR := $(BUILD)/flow

include tools/tools.mk

.DELETE_ON_ERROR:
# Extractions, timer reports and view work files are kept once made.
.SECONDARY:
.PHONY: all synth floorplan place cts route final eco early check-floorplan picture congestion-picture ci-flow clean

all: place

synth: $(NETLIST)

floorplan: $(FLOW_DIR)/1_floorplan.odb

place: $(FLOW_DIR)/3_place.odb

cts: $(FLOW_DIR)/4_cts_clocks.passed

route: $(FLOW_DIR)/5_route_clocks.passed

final: $(FLOW_DIR)/6_final.gds

eco: $(FLOW_DIR)/7_eco.gds $(FLOW_DIR)/7_eco.spef $(ECO_TIMERS)

early: $(FLOW_DIR)/early.passed

# CI gives CHECK_DEF=$(FLOW_DIR)/2_gplace.def, the last layout it builds, where
# the starting utilization is judged.
CHECK_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_OPTIONS ?= --placed
check-floorplan: $(CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_OPTIONS) $(CHECK_DEF)

picture: $(FLOW_DIR)/placed.png

# The overflow of the route stage's last global route over the macro row.
# Since run 19 the first route has none and writes no report.
congestion-picture: $(FLOW_DIR)/5_route.def
	$(PYTHON) scripts/congestion_picture.py $< $(FLOW_DIR)/reports/5_route_congestion_routed.rpt $(FLOW_DIR)/congestion.png --lef $(MACRO_LEFS)

# CI stops after global placement, whose stages fail on unconstrained
# endpoints, constraints that match nothing, illegal macros and open supplies.
ci-flow: $(FLOW_DIR)/2_gplace.odb

clean:
	rm -rf $(BUILD)/synth $(KIT) $(FLOW_DIR) $(EQ_DIR) $(BUILD)/reset_xcheck $(BUILD)/reset_isolation $(BUILD)/scan_shift \
	  $(VIEW_DIR) $(BUILD)/view_cases $(BUILD)/equiv_views

# CI
# The bench with its mutants, the flow through global placement, equivalence of
# that netlist, early sign-off on its DEF, the floorplan and reset checks, and
# the cases of the route stage's overflow count.
.PHONY: ci ci-model ci-signoff ci-equiv ci-early ci-floorplan ci-scan ci-flow-cases

ci: ci-model ci-signoff ci-flow ci-equiv ci-early ci-floorplan ci-scan reset-xcheck reset-isolation ci-flow-cases lanes-refused

ci-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/cases.py
	git diff --exit-code --stat -- tests/cases

ci-signoff: kit
	$(SIGNOFF) run signoff/rxeq.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-equiv: $(FLOW_DIR)/2_gplace.odb
	$(MAKE) equiv EQ_NETLIST=$(FLOW_DIR)/2_gplace.v

ci-early: $(FLOW_DIR)/2_gplace.odb
	$(SIGNOFF) run signoff/rxeq.toml --early $(FLOW_DIR)/2_gplace.def --out $(BUILD)/signoff/early -j $(THREADS)

ci-scan: $(FLOW_DIR)/2_gplace.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/2_gplace.v

ci-floorplan: $(FLOW_DIR)/2_gplace.odb
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/2_gplace.def CHECK_OPTIONS=

# The global route's overflow count (flow/lib/report.tcl) on good reports, and
# on one whose entry has no track count, which it must refuse.
CONGESTION_CASES = $(BUILD)/cases/congestion
ci-flow-cases:
	CASE_DIR=$(CONGESTION_CASES) tclsh tests/cases/congestion/check.tcl
	@tclsh tests/cases/congestion/check.tcl tests/cases/congestion/no_count.rpt > $(CONGESTION_CASES)/bad.txt 2>&1; \
	  status=$$?; cat $(CONGESTION_CASES)/bad.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "2 congestion entries, 1 of them with a track count" $(CONGESTION_CASES)/bad.txt; then \
	    echo "ci-flow-cases: the report without a track count was not refused"; exit 1; fi
	@echo "ci-flow-cases: the report without a track count was refused"
	$(MAKE) trunk-cases
	$(MAKE) timer-cases

# The timer judge on a clean file, one with a data pin over its limit, one
# with a clock-net pin over the clock limit, one cut short and one without
# the clock-net line: each bad file must fail the judge that reads it.
.PHONY: timer-cases
timer-cases:
	$(PYTHON) scripts/timer_misses.py tests/cases/timer/good.timer
	$(PYTHON) scripts/timer_misses.py --clock-nets tests/cases/timer/good.timer
	$(PYTHON) scripts/timer_misses.py --clock-nets tests/cases/timer/slew_over.timer
	$(PYTHON) scripts/timer_misses.py tests/cases/timer/clock_over.timer
	@for bad in slew_over cut_short no_clock_nets; do \
	  if $(PYTHON) scripts/timer_misses.py tests/cases/timer/$$bad.timer; then \
	    echo "timer-cases: $$bad.timer was not refused"; exit 1; fi; \
	done
	@for bad in clock_over cut_short no_clock_nets; do \
	  if $(PYTHON) scripts/timer_misses.py --clock-nets tests/cases/timer/$$bad.timer; then \
	    echo "timer-cases: $$bad.timer was not refused by the clock-net judge"; exit 1; fi; \
	done
	@echo "timer-cases: every bad file was refused"

# The trunk report and the trunk repair's list on a small DEF that keeps the
# rule, and on a copy with a narrowed length, a piece of met2 and a signal
# wire beside the narrowed length, which the report must fail and the list
# must name; with a limit of one net, the list must name the first of the
# two faulty trunks and its neighbour alone. The widening on a DEF with
# narrowed lengths: one with room, one that the rule's width would bring
# 0.25 um from another net's wire, and two parallel ones of one net that it
# would bring 0.2 um apart, a notch. It must widen the first and the short
# piece that joins the parallel ones, and the report must then fault the
# others alone. The spacing check must pass the good DEF and fail the two
# wires on the rule that lie 0.25 um from another net's wire in that DEF.
TRUNK_CASES = tests/cases/trunk
TRUNK_CASE_OUT = $(BUILD)/cases/trunk
TRUNK_CASE_ARGS = --design $(TRUNK_CASES)/design.json --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF)
.PHONY: trunk-cases
trunk-cases:
	@mkdir -p $(TRUNK_CASE_OUT)
	$(PYTHON) scripts/trunk_report.py $(TRUNK_CASE_ARGS) $(TRUNK_CASES)/good.def > $(TRUNK_CASE_OUT)/good.txt
	@grep '^PASS trunk_report' $(TRUNK_CASE_OUT)/good.txt
	@$(PYTHON) scripts/trunk_report.py $(TRUNK_CASE_ARGS) $(TRUNK_CASES)/bad.def > $(TRUNK_CASE_OUT)/bad.txt; \
	  status=$$?; grep '^FAIL' $(TRUNK_CASE_OUT)/bad.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL trunk_report: 3 faults' $(TRUNK_CASE_OUT)/bad.txt \
	     || ! grep -q '^FAIL trunk_1 at (30.00, 12.24): width 0.300 um on met3' $(TRUNK_CASE_OUT)/bad.txt \
	     || ! grep -q '^FAIL trunk_2 at (70.00, 12.24): 3.40 um on met2' $(TRUNK_CASE_OUT)/bad.txt; then \
	    echo "trunk-cases: the report did not fail the bad case as expected"; exit 1; fi
	$(PYTHON) scripts/trunk_repair_list.py $(TRUNK_CASE_ARGS) $(TRUNK_CASES)/good.def $(TRUNK_CASE_OUT)/good.tcl --radius 2
	@grep -qx 'set trunk_repair_pieces 0' $(TRUNK_CASE_OUT)/good.tcl || { echo "trunk-cases: the list found pieces in the good case"; exit 1; }
	$(PYTHON) scripts/trunk_repair_list.py $(TRUNK_CASE_ARGS) $(TRUNK_CASES)/bad.def $(TRUNK_CASE_OUT)/bad.tcl --radius 2
	@grep -qx 'set trunk_repair_pieces 2' $(TRUNK_CASE_OUT)/bad.tcl \
	  && grep -qx 'set trunk_repair_faulty {{trunk_1} {trunk_2}}' $(TRUNK_CASE_OUT)/bad.tcl \
	  && grep -qx 'set trunk_repair_neighbours {{d}}' $(TRUNK_CASE_OUT)/bad.tcl \
	  || { cat $(TRUNK_CASE_OUT)/bad.tcl; echo "trunk-cases: the list did not name the bad case's nets"; exit 1; }
	$(PYTHON) scripts/trunk_repair_list.py $(TRUNK_CASE_ARGS) $(TRUNK_CASES)/bad.def $(TRUNK_CASE_OUT)/limit.tcl --radius 2 --limit 1
	@grep -qx 'set trunk_repair_pieces 2' $(TRUNK_CASE_OUT)/limit.tcl \
	  && grep -qx 'set trunk_repair_faulty {{trunk_1}}' $(TRUNK_CASE_OUT)/limit.tcl \
	  && grep -qx 'set trunk_repair_neighbours {{d}}' $(TRUNK_CASE_OUT)/limit.tcl \
	  || { cat $(TRUNK_CASE_OUT)/limit.tcl; echo "trunk-cases: the list with a limit of one net did not name trunk_1 alone"; exit 1; }
	$(PYTHON) scripts/trunk_widen.py $(TRUNK_CASE_ARGS) $(TRUNK_CASES)/widen.def $(TRUNK_CASE_OUT)/widen.tcl \
	  --def-out $(TRUNK_CASE_OUT)/widened.def > $(TRUNK_CASE_OUT)/widen.txt
	@cat $(TRUNK_CASE_OUT)/widen.txt
	@grep -q '^trunk_widen: 2 narrowed pieces on 1 trunk nets take the rule, 3 stay narrow' $(TRUNK_CASE_OUT)/widen.txt \
	  && grep -qx 'set trunk_widen_nets \[list {trunk_1}\]' $(TRUNK_CASE_OUT)/widen.tcl \
	  || { echo "trunk-cases: the widening did not take the pieces with room alone"; exit 1; }
	@$(PYTHON) scripts/trunk_report.py $(TRUNK_CASE_ARGS) $(TRUNK_CASE_OUT)/widened.def > $(TRUNK_CASE_OUT)/widened.txt; \
	  status=$$?; grep '^FAIL' $(TRUNK_CASE_OUT)/widened.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL trunk_report: 6 faults' $(TRUNK_CASE_OUT)/widened.txt \
	     || ! grep -q '^FAIL trunk_1 at (40.00, 12.24): width' $(TRUNK_CASE_OUT)/widened.txt \
	     || ! grep -q '^FAIL trunk_2 at (70.00, 12.24): width' $(TRUNK_CASE_OUT)/widened.txt \
	     || grep -q '^FAIL trunk_1 at (30.00, ' $(TRUNK_CASE_OUT)/widened.txt; then \
	    echo "trunk-cases: the widened DEF is not judged as expected"; exit 1; fi
	$(PYTHON) scripts/trunk_spacing.py $(TRUNK_CASE_ARGS) $(TRUNK_CASES)/good.def > $(TRUNK_CASE_OUT)/spacing_good.txt
	@grep '^PASS trunk_spacing' $(TRUNK_CASE_OUT)/spacing_good.txt
	@$(PYTHON) scripts/trunk_spacing.py $(TRUNK_CASE_ARGS) $(TRUNK_CASES)/widen.def > $(TRUNK_CASE_OUT)/spacing_bad.txt; \
	  status=$$?; grep '^FAIL' $(TRUNK_CASE_OUT)/spacing_bad.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL trunk_spacing: 2 faults' $(TRUNK_CASE_OUT)/spacing_bad.txt \
	     || ! grep -q '^FAIL trunk_2 at (74.00, 12.24): other net metal 0.250 um' $(TRUNK_CASE_OUT)/spacing_bad.txt; then \
	    echo "trunk-cases: the spacing check did not fail the wires beside another net's wire"; exit 1; fi
	@echo "trunk-cases: the report passed the good case and failed the bad one; the list named the bad case's nets; the widening took the narrowed pieces with room and left those beside another net's wire or its own; the spacing check passed the good case and failed the wires 0.25 um from another net"

# HAND-OFF
# The views are made from the routed layout after the ECO. The GDS is
# streamed again from the DEF with the kit's cell and SRAM layouts.
VIEWS = $(VIEW_DIR)/rxeq.gds $(VIEW_DIR)/rxeq.lef $(VIEW_DIR)/rxeq_ss.lib $(VIEW_DIR)/rxeq_ff.lib \
  $(VIEW_DIR)/rxeq_tt.lib $(VIEW_DIR)/rxeq.v $(VIEW_DIR)/rxeq_pg.v $(VIEW_DIR)/rxeq_ss.spef $(VIEW_DIR)/rxeq_ff.spef $(VIEW_DIR)/rxeq_tt.spef \
  $(VIEW_DIR)/rxeq_func.sdc $(VIEW_DIR)/rxeq_scan.sdc $(VIEW_DIR)/rxeq_trunks.txt
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

views: $(VIEWS)

$(VIEW_DIR)/rxeq.gds: $(FLOW_DIR)/7_eco.def scripts/merge_gds.py flow/rxeq/stream_pins.py $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS)
	@mkdir -p $(VIEW_DIR)
	$(PYTHON) scripts/merge_gds.py $< $@ --top rxeq --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --cells $(CELL_GDS) $(MACRO_GDS)
	$(PYTHON) flow/rxeq/stream_pins.py $@ --top rxeq

$(VIEW_DIR)/rxeq.lef: $(VIEW_WORK)/rxeq.model.lef scripts/shape_abstract.py
	$(PYTHON) scripts/shape_abstract.py $< $@ --tech-lef $(TECH_LEF)

$(VIEW_DIR)/rxeq_%.lib: $(VIEW_WORK)/rxeq_%.model.lib $(VIEW_WORK)/rxeq_%.wires.txt $(VIEW_WORK)/rxeq_%.derates.txt scripts/derate_view.py $(KIT)/limits.tcl
	$(PYTHON) scripts/derate_view.py $< $@ --limits $(KIT)/limits.tcl --wires $(VIEW_WORK)/rxeq_$*.wires.txt \
	  --factors $(VIEW_WORK)/rxeq_$*.derates.txt

# Sign-off's extraction, one file a corner.
$(VIEW_DIR)/rxeq_%.spef: $(FLOW_DIR)/7_eco_%.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The report is handed off whatever its verdict; only a report without one fails here.
$(VIEW_DIR)/rxeq_trunks.txt: $(FLOW_DIR)/7_eco.def scripts/trunk_report.py design.json
	@mkdir -p $(VIEW_DIR)
	$(PYTHON) scripts/trunk_report.py $< > $@.part; status=$$?; \
	  if [ $$status -gt 1 ] || ! grep -q '^PASS trunk_report\|^FAIL trunk_report: [0-9]* faults' $@.part; then \
	    tail -n 5 $@.part; rm -f $@.part; exit 1; fi
	@mv $@.part $@
	@grep '^PASS trunk_report\|^FAIL trunk_report' $@

# VIEW CHECKS
# Each check runs even after another has failed, and the target fails if any
# did. The cases first show that every check still fails on a bad input.
VIEW_CHECKS = view-cases check-view-abstract check-view-gds check-view-sdc check-view-timing-ss \
  check-view-timing-ff check-view-timing-tt check-view-netlist
VIEW_CASES = $(BUILD)/view_cases

view-checks: views
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make view-checks: failed:$$failed"; exit 1; fi; \
	echo "make view-checks: every check passed"

check-view-abstract: $(VIEW_DIR)/rxeq.lef $(FLOW_DIR)/7_eco.def
	$(PYTHON) scripts/check_abstract.py $^

check-view-gds: $(VIEW_DIR)/rxeq.gds $(VIEW_DIR)/rxeq.lef
	$(PYTHON) scripts/check_gds.py $^

check-view-sdc: $(VIEW_DIR)/rxeq_func.sdc $(VIEW_DIR)/rxeq_scan.sdc $(KIT)/limits.tcl
	$(PYTHON) scripts/check_view_sdc.py $(VIEW_DIR)/rxeq_func.sdc $(VIEW_DIR)/rxeq_scan.sdc --limits $(KIT)/limits.tcl

check-view-timing-%: $(VIEW_DIR)/rxeq_%.lib $(VIEW_WORK)/rxeq_%.block.txt $(VIEW_DIR)/rxeq_func.sdc
	$(PYTHON) scripts/check_liberty.py $^ > $(VIEW_WORK)/check_timing_$*.txt; status=$$?; \
	  grep '^check_liberty\|^PASS\|^FAIL' $(VIEW_WORK)/check_timing_$*.txt | head -n 12; exit $$status

check-view-netlist: $(VIEW_DIR)/rxeq.v
	$(MAKE) equiv EQ_NETLIST=$(VIEW_DIR)/rxeq.v EQ_DIR=$(BUILD)/equiv_views

# Each case spoils one view, and its check must fail with a verdict that names
# the spoiled object, not crash and not fail on something else alone.
view-cases: $(VIEWS) $(VIEW_WORK)/rxeq_ss.block.txt
	@rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)
	$(PYTHON) tests/cases/view_checks/spoil.py $(VIEW_DIR) $(VIEW_CASES)
	@expect_fail() { pattern=$$1; shift; "$$@" > $(VIEW_CASES)/out.txt 2>&1; status=$$?; \
	  grep -F -- "$$pattern" $(VIEW_CASES)/out.txt | head -n 2; tail -n 1 $(VIEW_CASES)/out.txt; \
	  if [ $$status -ne 1 ] || ! grep -qF -- "$$pattern" $(VIEW_CASES)/out.txt; then \
	    echo "view-cases: exit $$status without '$$pattern': $$*"; return 1; fi; }; \
	expect_fail "FAIL aclk: met3" $(PYTHON) scripts/check_abstract.py $(VIEW_CASES)/pin_moved.lef $(FLOW_DIR)/7_eco.def && \
	expect_fail "FAIL pin clk (met3) has no label" $(PYTHON) scripts/check_gds.py $(VIEW_CASES)/label_missing.gds $(VIEW_DIR)/rxeq.lef && \
	expect_fail "sources a script" $(PYTHON) scripts/check_view_sdc.py $(VIEW_CASES)/sourced.sdc --limits $(KIT)/limits.tcl && \
	expect_fail "FAIL setup s_axi_wdata[3] aclk rise max" $(PYTHON) scripts/check_liberty.py $(VIEW_CASES)/arc_changed.lib \
	  $(VIEW_WORK)/rxeq_ss.block.txt $(VIEW_DIR)/rxeq_func.sdc && \
	echo "view-cases: every check failed on its bad input"

.PHONY: views view-checks view-cases check-view-abstract check-view-gds check-view-sdc check-view-netlist

trunk-report: $(FLOW_DIR)/7_eco.def
	@mkdir -p $(FLOW_DIR)/reports
	$(PYTHON) scripts/trunk_report.py $< > $(FLOW_DIR)/reports/trunk_report.txt \
	  || { grep '^FAIL\|^trunk_report' $(FLOW_DIR)/reports/trunk_report.txt | head -n 12; exit 1; }
	@grep '^PASS\|^trunk_report' $(FLOW_DIR)/reports/trunk_report.txt

# The spacing of the trunk wires that the report passes, measured against
# every other shape on their layer.
trunk-spacing: $(FLOW_DIR)/7_eco.def
	@mkdir -p $(FLOW_DIR)/reports
	$(PYTHON) scripts/trunk_spacing.py $< $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) > $(FLOW_DIR)/reports/trunk_spacing.txt \
	  || { grep '^FAIL\|^trunk_spacing' $(FLOW_DIR)/reports/trunk_spacing.txt | head -n 12; exit 1; }
	@grep '^PASS\|^trunk_spacing' $(FLOW_DIR)/reports/trunk_spacing.txt

# SIGN-OFF
# Rebuilds every result from the checkout to GDS, then runs the sign-off
# command and the project's own checks on the routed layout. Every check runs
# even after another has failed, and the target fails if any did.
SIGNOFF_CHECKS = route eco-clocks trunk-report trunk-spacing data-slews clock-net-slews macro-corner routed-scan-shift reset-xcheck reset-isolation \
  routed-floorplan views view-checks
SIGNOFF_OUT ?= $(BUILD)/signoff/rxeq
SIGNOFF_FLAGS ?=

routed-scan-shift: $(FLOW_DIR)/7_eco.v
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/7_eco.v

routed-floorplan: $(FLOW_DIR)/7_eco.def
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/7_eco.def CHECK_OPTIONS=--placed

signoff: kit
	$(MAKE) eco
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF) run signoff/rxeq.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

.PHONY: views trunk-report trunk-spacing eco-clocks routed-scan-shift routed-floorplan signoff

eco-clocks: $(FLOW_DIR)/7_eco_clocks.passed

# Every data pin within its limit in the routed timers, the SRAM address and
# mask pins aside: the timers read the run-time SRAM views, and sign-off
# holds those pins to the kit's own limit.
data-slews: $(ECO_TIMERS)
	$(PYTHON) scripts/timer_misses.py $(ECO_TIMERS)

# Every input pin on a clock tree's nets within the clock limit, in both
# modes at every corner. The sign-off command's electrical check does not
# hold these pins to it (README, Sign-off), so this check stands in.
clock-net-slews: $(ECO_TIMERS)
	$(PYTHON) scripts/timer_misses.py --clock-nets $(ECO_TIMERS)

macro-corner: $(FLOW_DIR)/7_eco_macro_corner.passed

.PHONY: data-slews clock-net-slews macro-corner

# INTEGRATION FIGURES
# Cell counts by unit and by physical addition, the pin map, the clocks at
# the fast corner and the IR drop at other macro powers.
.PHONY: cell-counts pin-map clocks-ff ir-macro

SRAM_VIEWS = $(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
COUNTED_DEFS = $(FLOW_DIR)/3_place.def $(FLOW_DIR)/4_cts.def $(FLOW_DIR)/5_route.def $(FLOW_DIR)/7_eco.def

cell-counts: $(NETLIST) $(COUNTED_DEFS) $(FLOW_DIR)/reports/fanout_nets.txt
	$(PYTHON) scripts/cell_counts.py --netlist $(NETLIST) --liberty $(LIB_SLOW) $(addprefix --liberty ,$(SRAM_VIEWS)) \
	  --fanout-only $(FLOW_DIR)/reports/fanout_nets.txt $(COUNTED_DEFS) > $(FLOW_DIR)/reports/cell_counts.txt
	@cat $(FLOW_DIR)/reports/cell_counts.txt

pin-map: $(FLOW_DIR)/7_eco.def
	$(PYTHON) scripts/pin_map.py $< > $(FLOW_DIR)/reports/pin_map.txt
	@cat $(FLOW_DIR)/reports/pin_map.txt

clocks-ff: $(FLOW_DIR)/7_eco_clocks_ff.passed

# The workload's power table comes from sign-off's own power check, in a
# folder apart from the full run's.
$(IR_POWER): $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.gds $(NETLIST)
	$(SIGNOFF) run signoff/rxeq.toml --only power --out $(BUILD)/signoff/power -j $(THREADS)

ir-macro: $(IR_REPORTS)
	@cat $(IR_REPORTS)
