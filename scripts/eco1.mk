# The project's own checks, power and clock report on revision 2's ECO database

ECO1_CHECK_STAGE := eco1
ECO1_CHECK_DB := $(FLOW_BUILD)/$(ECO1_CHECK_STAGE)/$(ECO1_CHECK_STAGE).odb
ECO1_CHECK_SPEF := $(FLOW_BUILD)/$(ECO1_CHECK_STAGE)/typical.spef

# Revision 2's counter gate, whose output must not toggle in the idle windows, where nothing is sent
ECO1_IDLE_GATE := u_reg_file.u_tx_stalls.u_gate.u_icg

# The patched copy's bench and case files, and revision 2's design file list, read by scripts/gate_sim.py
ECO1_CHECK_ENV := CHECK_BENCH=$(ECO1_TREE)/tb/tb_inr_slice.sv CHECK_CASES=$(ECO1_TREE)/tests/cases \
  CHECK_DESIGN=eco/eco1/design.json

.PHONY: eco1-checks eco1-idle-gate-fault eco1-power eco1-clock-report eco1-views eco1-check-views

# Every own check that make signoff runs on release 1.1, here on the ECO database, with the idle check of the
# counter's gate seen to fail on a bad input and the setup of the new paths (flow/eco1_new_paths.tcl). The database is read as it
# is and never named as a prerequisite, so these targets cannot start the flow or the ECO script. Every part
# runs, and the target fails at the end if any of them failed.
eco1-checks: $(ECO1_TREE)/applied
	@failed=""; \
	$(ECO1_CHECK_ENV) $(MAKE) --no-print-directory checks CHECK_NETLIST=$(ECO1_CHECK_DB) CHECK_SPEF=$(ECO1_CHECK_SPEF) \
	  CHECK_BUILD=$(ECO1_BUILD)/checks CHECK_RTL=$(ECO1_TREE)/rtl CHECK_IDLE_GATES=$(ECO1_IDLE_GATE) \
	  || failed="$$failed checks"; \
	$(MAKE) --no-print-directory -o $(ECO1_CHECK_DB) check-clock-slew CHECK_STAGE=$(ECO1_CHECK_STAGE) \
	  || failed="$$failed check-clock-slew"; \
	floorplan_log=$(FLOW_BUILD)/check_floorplan_$(ECO1_CHECK_STAGE)/check_floorplan_$(ECO1_CHECK_STAGE).log; \
	rm -f $$floorplan_log; \
	FLOW_CHECK_DB=$(ECO1_CHECK_DB) $(FLOW_STAGE) check_floorplan_$(ECO1_CHECK_STAGE) scripts/check_floorplan.tcl \
	  > /dev/null && grep -qE '^PASSED: 0 failures' $$floorplan_log || failed="$$failed check_floorplan"; \
	grep -E '^(FAIL|PASSED|FAILED)' $$floorplan_log; \
	$(MAKE) --no-print-directory eco1-idle-gate-fault || failed="$$failed eco1-idle-gate-fault"; \
	new_paths_log=$(FLOW_BUILD)/eco1_new_paths/eco1_new_paths.log; rm -f $$new_paths_log; \
	ECO1_STAGE=$(ECO1_CHECK_STAGE) $(FLOW_STAGE) eco1_new_paths flow/eco1_new_paths.tcl > /dev/null \
	  || failed="$$failed eco1_new_paths"; \
	grep -E '^(PASS|FAIL) new_paths' $$new_paths_log || failed="$$failed eco1_new_paths"; \
	if [ -n "$$failed" ]; then echo "make eco1-checks failed:$$failed"; exit 1; fi

# The idle check of the counter's gate, seen to fail on a bad input: the first idle window of the last
# eco1-checks run with two edges written in at the gate's output. Every other pin is as measured.
ECO1_IDLE_SAIFS := $(ECO1_BUILD)/checks/macro_clock_idle
eco1-idle-gate-fault:
	@out=$(ECO1_BUILD)/idle_gate_fault; rm -rf $$out; mkdir -p $$out; \
	sed '/(INSTANCE $(ECO1_IDLE_GATE)$$/,+2 s/^\( *(GCLK .*\)(TC 0))$$/\1(TC 2))/' $(ECO1_IDLE_SAIFS)/idle.saif \
	  > $$out/idle.saif || exit 1; \
	if cmp -s $(ECO1_IDLE_SAIFS)/idle.saif $$out/idle.saif; then \
	  echo "eco1-idle-gate-fault: no GCLK line of $(ECO1_IDLE_GATE) with 0 toggles to change"; exit 1; fi; \
	if python3 scripts/macro_clock_idle.py $(ECO1_CHECK_DB) --gate $(ECO1_IDLE_GATE) --out $$out \
	  --saif idle=$$out/idle.saif --saif idle_seed2=$(ECO1_IDLE_SAIFS)/idle_seed2.saif \
	  --saif idle_seed3=$(ECO1_IDLE_SAIFS)/idle_seed3.saif > $$out/check.log 2>&1; then \
	  echo "eco1-idle-gate-fault: the check passed a gate output with two edges"; exit 1; fi; \
	grep -q 'toggling: idle $(ECO1_IDLE_GATE)/GCLK 2' $$out/check.log \
	  || { echo "eco1-idle-gate-fault: the check failed for another reason:"; cat $$out/check.log; exit 1; }; \
	echo "eco1-idle-gate-fault: the idle check fails as it should: $$(grep -o 'toggling: .*' $$out/check.log)"

# Power by unit at every load and seed
eco1-power: $(ECO1_TREE)/applied
	@$(ECO1_CHECK_ENV) $(MAKE) --no-print-directory power POWER_NETLIST=$(ECO1_CHECK_DB) POWER_SPEF=$(ECO1_CHECK_SPEF) \
	  POWER_BUILD=$(ECO1_BUILD)/power

# Clock arrivals of the ECO database beside the tree stage, at every corner
eco1-clock-report:
	@$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO1_CHECK_DB) CLOCK_BUILD=$(ECO1_BUILD)/clock

# Hand-off views and their check, in their own folders. The views are always taken again, since the database
# and its GDS are read as they are and make would not see them change.
ECO1_VIEWS := VIEWS_STAGE=$(ECO1_CHECK_STAGE) VIEWS_DIR=$(ECO1_BUILD)/views VIEWS_WORK=$(ECO1_BUILD)/views_work
ECO1_VIEWS_READ := -o $(ECO1_CHECK_DB) -o $(basename $(ECO1_CHECK_DB)).gds

eco1-views:
	@rm -rf $(ECO1_BUILD)/views
	@$(MAKE) --no-print-directory $(ECO1_VIEWS_READ) views $(ECO1_VIEWS)

eco1-check-views:
	@if [ -f $(ECO1_BUILD)/views/README.txt ] && [ $(ECO1_CHECK_DB) -nt $(ECO1_BUILD)/views/README.txt ]; then \
	  echo "eco1 views: older than $(ECO1_CHECK_DB), run make eco1-views first"; exit 1; fi
	@$(MAKE) --no-print-directory $(ECO1_VIEWS_READ) check-views $(ECO1_VIEWS)
