# Physical flow: ORFS synthesis, then the project's own OpenROAD stages, each in build/flow/STAGE

FLOW_BUILD := build/flow
FLOW_THREADS := 8

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_SYNTH_DIR := $(CURDIR)/$(FLOW_BUILD)/synth
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_SYNTH_DIR) \
  RESULTS_DIR=$(FLOW_SYNTH_DIR) LOG_DIR=$(FLOW_SYNTH_DIR)/logs \
  REPORTS_DIR=$(FLOW_SYNTH_DIR)/reports OBJECTS_DIR=$(FLOW_SYNTH_DIR)/objects \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(FLOW_THREADS)

# Settings that the stages read from the platform, written once per synthesis
FLOW_SETTINGS := TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES CORNERS PLATFORM_DIR \
  TAP_CELL_NAME HOLD_BUF_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER DESIGN_NAME

# Host-bus tracks: M7 tracks 0, 3, 6 and so on from the die's origin
export HOST_BUS_FIRST := 0
export HOST_BUS_EVERY := 3

FLOW_RTL := $(or $(INR_RTL),$(sort $(wildcard rtl/*.sv)))
FLOW_STAGE = flow/run_stage.sh $(FLOW_THREADS)

.PHONY: synth floorplan place ci-flow check-floorplan-faults flow-clean

# Synthesis
synth: $(FLOW_BUILD)/synth_report/metrics.txt

$(FLOW_BUILD)/synth/1_synth.odb: $(FLOW_RTL) flow/config.mk constraints/func.sdc
	rm -rf $(FLOW_BUILD)/synth
	mkdir -p $(FLOW_BUILD)/synth
	start=$$(date +%s); \
	$(ORFS_MAKE) synth && \
	$(ORFS_MAKE) $(addprefix print-,$(FLOW_SETTINGS)) \
	  | sed -E 's/^([A-Z_0-9]+): *(.*)$$/set ::env(\1) {\2}/' > $(FLOW_BUILD)/synth/settings.tcl && \
	echo $$(( $$(date +%s) - start )) > $(FLOW_BUILD)/synth/seconds

$(FLOW_BUILD)/synth_report/metrics.txt: $(FLOW_BUILD)/synth/1_synth.odb flow/synth_report.tcl
	$(FLOW_STAGE) synth_report flow/synth_report.tcl

# Scan flops
$(FLOW_BUILD)/scan/scan.odb: $(FLOW_BUILD)/synth/1_synth.odb $(FLOW_BUILD)/synth_report/metrics.txt flow/scan_swap.tcl \
  flow/common.tcl
	$(FLOW_STAGE) scan flow/scan_swap.tcl

# Floorplan, pins, host-bus tracks, taps and grid
floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/scan/scan.odb flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
	$(FLOW_STAGE) floorplan flow/floorplan.tcl

# Global placement and scan stitching
$(FLOW_BUILD)/gplace/gplace.odb: $(FLOW_BUILD)/floorplan/floorplan.odb flow/global_place.tcl flow/pins.tcl flow/scan_stitch.tcl \
  flow/scan_common.tcl constraints/func.sdc
	$(FLOW_STAGE) gplace flow/global_place.tcl

# Repair at both corners
$(FLOW_BUILD)/resize/resize.odb: $(FLOW_BUILD)/gplace/gplace.odb flow/resize.tcl constraints/func.sdc
	$(FLOW_STAGE) resize flow/resize.tcl

# Detailed placement, timing report and picture
place: $(FLOW_BUILD)/place/place.odb

$(FLOW_BUILD)/place/place.odb: $(FLOW_BUILD)/resize/resize.odb flow/detail_place.tcl flow/report_timing.tcl \
  flow/layout_boxes.tcl flow/layout_image.py
	$(FLOW_STAGE) place flow/detail_place.tcl

# CI: synthesis through global placement, the flow's own checks, early sign-off and the floorplan check.
# Every check runs, and the target fails at the end if any of them failed.
ci-flow: $(FLOW_BUILD)/gplace/gplace.odb
	@failed=""; \
	FLOW_MODE=func $(FLOW_STAGE) ci_checks_func flow/ci_checks.tcl > /dev/null || failed="$$failed ci_checks_func"; \
	FLOW_MODE=shift $(FLOW_STAGE) ci_checks_shift flow/ci_checks.tcl > /dev/null || failed="$$failed ci_checks_shift"; \
	grep -hE 'ci checks in|untimed in' $(FLOW_BUILD)/ci_checks_*/*.log; \
	if grep -E 'STA-0[0-9]+\] .*(not found|no valid objects)' $(FLOW_BUILD)/ci_checks_*/*.log; then \
	  failed="$$failed sdc_names"; fi; \
	sort $(FLOW_BUILD)/ci_checks_func/func.unconstrained.txt > $(FLOW_BUILD)/ci_checks_func/sorted.txt; \
	sort $(FLOW_BUILD)/ci_checks_shift/shift.unconstrained.txt > $(FLOW_BUILD)/ci_checks_shift/sorted.txt; \
	comm -12 $(FLOW_BUILD)/ci_checks_func/sorted.txt $(FLOW_BUILD)/ci_checks_shift/sorted.txt \
	  > $(FLOW_BUILD)/untimed_in_both_modes.txt; \
	echo "endpoints untimed in both modes: $$(wc -l < $(FLOW_BUILD)/untimed_in_both_modes.txt)"; \
	test -s $(FLOW_BUILD)/untimed_in_both_modes.txt && failed="$$failed unconstrained"; \
	mkdir -p $(FLOW_BUILD)/signoff_early; start=$$(date +%s); \
	signoff run signoff/inr_slice.toml --early $(FLOW_BUILD)/gplace/gplace.odb --out $(FLOW_BUILD)/signoff-early \
	  || failed="$$failed signoff_early"; \
	echo $$(( $$(date +%s) - start )) > $(FLOW_BUILD)/signoff_early/seconds; \
	FLOW_CHECK_DB=$(FLOW_BUILD)/gplace/gplace.odb $(FLOW_STAGE) check_floorplan scripts/check_floorplan.tcl \
	  > /dev/null || failed="$$failed check_floorplan"; \
	grep -E '^(FAIL|PASSED|FAILED)' $(FLOW_BUILD)/check_floorplan/check_floorplan.log; \
	for stage in synth synth_report scan floorplan gplace ci_checks_func ci_checks_shift signoff_early check_floorplan; do \
	  printf '%-16s %6s s\n' $$stage $$(cat $(FLOW_BUILD)/$$stage/seconds); done; \
	if [ -n "$$failed" ]; then echo "ci-flow failed:$$failed"; exit 1; fi

# The floorplan check must fail on each bad copy of the placed or the routed database, at the item named
.PHONY: check-floorplan-faults-routed
check-floorplan-faults: FLOORPLAN_FAULT_DB = $(FLOW_BUILD)/gplace/gplace.odb
check-floorplan-faults: FLOORPLAN_FAULT_CASES = macro_s:macro host_bus_wire:host_bus_clear broken_chain:chains_complete
check-floorplan-faults-routed: FLOORPLAN_FAULT_DB = $(FLOW_BUILD)/eco2/eco2.odb
check-floorplan-faults-routed: FLOORPLAN_FAULT_CASES = hold_buffer_open:chain hold_buffer_moved:chains_complete \
  hold_buffer_inverts:chain slvt_logic:slvt_share floorplan_record:utilization
check-floorplan-faults check-floorplan-faults-routed: FLOORPLAN_FAULTS = check_faults
check-floorplan-faults: $(FLOW_BUILD)/gplace/gplace.odb flow/floorplan_faults.tcl scripts/check_floorplan.tcl
check-floorplan-faults-routed: $(FLOW_BUILD)/eco2/eco2.odb flow/floorplan_faults.tcl scripts/check_floorplan.tcl
check-floorplan-faults check-floorplan-faults-routed:
	mkdir -p build/flow/$(FLOORPLAN_FAULTS)
	@for case in $(FLOORPLAN_FAULT_CASES); do \
	  fault=$${case%%:*}; item=$${case##*:}; \
	  FLOW_FAULT=$$fault FLOW_FAULT_DB=$(FLOORPLAN_FAULT_DB) FLOW_FAULT_OUT=build/flow/$(FLOORPLAN_FAULTS)/$$fault.odb \
	    openroad -no_init -no_splash -exit flow/floorplan_faults.tcl \
	    > build/flow/$(FLOORPLAN_FAULTS)/$$fault.make.log 2>&1 || { echo "$$fault: no bad database"; exit 1; }; \
	  if FLOW_CHECK_DB=build/flow/$(FLOORPLAN_FAULTS)/$$fault.odb \
	       $(FLOW_STAGE) $(FLOORPLAN_FAULTS)/$$fault scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "$$fault: the check passed a bad database"; exit 1; fi; \
	  grep "^FAIL $$item " build/flow/$(FLOORPLAN_FAULTS)/$$fault/$$fault.log || \
	    { echo "$$fault: no failure at $$item"; exit 1; }; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)

# Clock trees, routing, final views and ECO, each stage from the one before
export FLOW_DONT_USE
FLOW_MODES := func shift
FLOW_CORNERS := slow typical fast
FLOW_TIMING_SCRIPTS := flow/stage_timing.tcl flow/timing_views.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: cts route final eco eco2 check-clock-slew check-clock-slew-faults

# A stage's timing in one mode: setup at slow, hold at fast, clock arrivals and port skew. The final stage
# reads its extracted SPEF, the tree stage the placement estimate.
$(FLOW_BUILD)/cts/timing_%/metrics.txt: $(FLOW_BUILD)/cts/cts.odb $(FLOW_TIMING_SCRIPTS)
	FLOW_MODE=$* FLOW_TIMING_DB=cts $(FLOW_STAGE) cts/timing_$* flow/stage_timing.tcl > /dev/null
	grep -E 'wns|tns|failing|over' $@

$(FLOW_BUILD)/final/timing_%/metrics.txt: $(FLOW_BUILD)/final/final.odb $(FLOW_TIMING_SCRIPTS)
	FLOW_MODE=$* FLOW_TIMING_DB=final FLOW_SPEF=$(FLOW_BUILD)/final $(FLOW_STAGE) final/timing_$* flow/stage_timing.tcl \
	  > /dev/null
	grep -E 'wns|tns|failing|over' $@

# Clock trees, repair at both corners, detailed placement
cts: $(FLOW_BUILD)/cts/cts.odb $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/cts/timing_$(mode)/metrics.txt)

$(FLOW_BUILD)/cts/cts.odb: $(FLOW_BUILD)/place/place.odb flow/cts.tcl flow/clock_balance.tcl flow/scan_restitch.tcl \
  flow/scan_common.tcl flow/common.tcl constraints/func.sdc
	$(FLOW_STAGE) cts flow/cts.tcl

# Global route, antennas, fill, detailed route. The floorplan check runs on the routed block, which must keep
# the host-bus tracks clear and stay below M8.
route: $(FLOW_BUILD)/route/route.odb

$(FLOW_BUILD)/route/route.odb: $(FLOW_BUILD)/cts/cts.odb flow/route.tcl
	$(FLOW_STAGE) route flow/route.tcl
	awk '/GRT-0096/ { report = 1 } report && $$1 == "Total" { print "global_route_overflow", $$NF; found = 1; exit } \
	  END { exit !found }' $(FLOW_BUILD)/route/route.log >> $(FLOW_BUILD)/route/metrics.txt
	grep -E '^global_route_overflow 0$$' $(FLOW_BUILD)/route/metrics.txt
	-FLOW_CHECK_DB=$@ $(FLOW_STAGE) route/check_floorplan scripts/check_floorplan.tcl > /dev/null
	grep -E '^(PASS|FAIL) +(host_bus_guard|host_bus_clear|top_layer) ' $(FLOW_BUILD)/route/check_floorplan/check_floorplan.log
	! grep -qE '^FAIL +(host_bus_guard|host_bus_clear|top_layer) ' $(FLOW_BUILD)/route/check_floorplan/check_floorplan.log
	grep -qE '^PASS +host_bus_clear ' $(FLOW_BUILD)/route/check_floorplan/check_floorplan.log

# Final database, netlist, DEF and parasitics, then the GDS and its picture, timing and clock slew. The clock
# slew check reports on the final stage without stopping make: the ECO rounds move a register over the limit
# to a nearer leaf, and the second round's database, which is signed off, must pass it (make signoff).
final: $(FLOW_BUILD)/final/final.gds $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/final/timing_$(mode)/metrics.txt)
	-$(MAKE) --no-print-directory check-clock-slew CHECK_STAGE=final

$(FLOW_BUILD)/final/final.odb: $(FLOW_BUILD)/route/route.odb flow/final.tcl
	$(FLOW_STAGE) final flow/final.tcl

$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/final/final.odb flow/stream_gds.py flow/layout_picture.py
	GDS_ALLOW_EMPTY='fake.*' $(PYTHON_EXE) flow/stream_gds.py inr_slice $(FLOW_BUILD)/final/final.def $@.part \
	  > $(FLOW_BUILD)/final/stream.log 2>&1 || { cat $(FLOW_BUILD)/final/stream.log; exit 1; }
	mv $@.part $@
	$(PYTHON_EXE) flow/layout_picture.py $@ $(FLOW_BUILD)/final/final.png

# Clock slew at every clock-tree pin, at each corner in each mode, on the final database or, by default, the
# second ECO round's, which is the one signed off
CHECK_STAGE ?= eco2
check-clock-slew: $(FLOW_BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb scripts/check_clock_slew.tcl flow/timing_views.tcl
	@failed=""; \
	for mode in $(FLOW_MODES); do for corner in $(FLOW_CORNERS); do \
	  FLOW_CHECK_DB=$(FLOW_BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb FLOW_CHECK_SPEF=$(FLOW_BUILD)/$(CHECK_STAGE)/$$corner.spef \
	  FLOW_CORNER=$$corner FLOW_MODE=$$mode $(FLOW_STAGE) $(CHECK_STAGE)/clock_slew_$${mode}_$$corner \
	    scripts/check_clock_slew.tcl > /dev/null || failed="$$failed $$mode/$$corner"; \
	  grep -hE '^(PASS|FAIL) ' $(FLOW_BUILD)/$(CHECK_STAGE)/clock_slew_$${mode}_$$corner/*.log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock slew failed:$$failed"; exit 1; fi

# The clock slew check must fail on a copy of the final database with one leaf buffer swapped for a delay cell
check-clock-slew-faults: $(FLOW_BUILD)/final/final.odb flow/clock_slew_fault.tcl scripts/check_clock_slew.tcl
	mkdir -p $(FLOW_BUILD)/check_faults
	openroad -no_init -no_splash -exit flow/clock_slew_fault.tcl > $(FLOW_BUILD)/check_faults/clock_slew.make.log 2>&1
	@if FLOW_CHECK_DB=$(FLOW_BUILD)/check_faults/clock_slew.odb FLOW_CHECK_SPEF=$(FLOW_BUILD)/final/typical.spef \
	     FLOW_CORNER=typical FLOW_MODE=func $(FLOW_STAGE) check_faults/clock_slew scripts/check_clock_slew.tcl \
	     > /dev/null 2>&1; then \
	  echo "clock_slew: the check passed a bad database"; exit 1; fi
	grep '^FAIL clock_slew ' $(FLOW_BUILD)/check_faults/clock_slew/clock_slew.log

# ECO on the routed block, on the final stage's parasitics, then its GDS and own timing
eco: $(FLOW_BUILD)/eco/eco.gds $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/eco/timing_$(mode)/metrics.txt)

$(FLOW_BUILD)/eco/eco.gds: $(FLOW_BUILD)/eco/eco.odb flow/stream_gds.py flow/layout_picture.py
	GDS_ALLOW_EMPTY='fake.*' $(PYTHON_EXE) flow/stream_gds.py inr_slice $(FLOW_BUILD)/eco/eco.def $@.part \
	  > $(FLOW_BUILD)/eco/stream.log 2>&1 || { cat $(FLOW_BUILD)/eco/stream.log; exit 1; }
	mv $@.part $@
	$(PYTHON_EXE) flow/layout_picture.py $@ $(FLOW_BUILD)/eco/eco.png

$(FLOW_BUILD)/eco/timing_%/metrics.txt: $(FLOW_BUILD)/eco/eco.odb $(FLOW_TIMING_SCRIPTS)
	FLOW_MODE=$* FLOW_TIMING_DB=eco FLOW_SPEF=$(FLOW_BUILD)/eco $(FLOW_STAGE) eco/timing_$* flow/stage_timing.tcl > /dev/null
	grep -E 'wns|tns|failing|over' $@

FLOW_ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/run_stage.sh flow/common.tcl constraints/func.sdc

$(FLOW_BUILD)/eco/eco.odb: $(FLOW_BUILD)/final/final.odb $(FLOW_ECO_SCRIPTS)
	$(FLOW_STAGE) eco flow/eco.tcl
	flow/eco_route.sh $(FLOW_THREADS) eco

# A second round from the first round's database, for what the first round's own routing left
eco2: $(FLOW_BUILD)/eco2/eco2.gds $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/eco2/timing_$(mode)/metrics.txt)

$(FLOW_BUILD)/eco2/eco2.odb: $(FLOW_BUILD)/eco/eco.odb $(FLOW_ECO_SCRIPTS)
	FLOW_ECO_SOURCE=eco $(FLOW_STAGE) eco2 flow/eco.tcl
	flow/eco_route.sh $(FLOW_THREADS) eco2

$(FLOW_BUILD)/eco2/eco2.gds: $(FLOW_BUILD)/eco2/eco2.odb flow/stream_gds.py flow/layout_picture.py
	GDS_ALLOW_EMPTY='fake.*' $(PYTHON_EXE) flow/stream_gds.py inr_slice $(FLOW_BUILD)/eco2/eco2.def $@.part \
	  > $(FLOW_BUILD)/eco2/stream.log 2>&1 || { cat $(FLOW_BUILD)/eco2/stream.log; exit 1; }
	mv $@.part $@
	$(PYTHON_EXE) flow/layout_picture.py $@ $(FLOW_BUILD)/eco2/eco2.png

$(FLOW_BUILD)/eco2/timing_%/metrics.txt: $(FLOW_BUILD)/eco2/eco2.odb $(FLOW_TIMING_SCRIPTS)
	FLOW_MODE=$* FLOW_TIMING_DB=eco2 FLOW_SPEF=$(FLOW_BUILD)/eco2 $(FLOW_STAGE) eco2/timing_$* flow/stage_timing.tcl \
	  > /dev/null
	grep -E 'wns|tns|failing|over' $@

# Checks of the flow's own that the sign-off target runs ahead of the sign-off tool
SIGNOFF_CHECKS += check-clock-slew
