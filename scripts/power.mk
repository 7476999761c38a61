# Power by unit at full, partial and idle load, with seeds, on the database that the checks read
POWER_BUILD := build/power
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_SPEF ?= $(dir $(POWER_NETLIST))typical.spef
POWER_CASES := workload partial idle partial_seed2 partial_seed3 idle_seed2 idle_seed3

.PHONY: power power-fault power-fault-spef power-fault-saif power-fault-units

power:
	@mkdir -p $(POWER_BUILD); python3 scripts/power.py $(POWER_NETLIST) --spef $(POWER_SPEF) --out $(POWER_BUILD) \
	  > $(POWER_BUILD)/power.log 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(POWER_BUILD)/power.log; exit $$status

# Failure runs: each bad input must stop the report, kept in POWER_BUILD/faults
POWER_FAULTS := $(POWER_BUILD)/faults
power_expect_fail = if $(2) > $(POWER_FAULTS)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi; \
  grep -qE '^FAIL [a-z_]+: .*$(3)' $(POWER_FAULTS)/$(1).log || { echo "$(1): failed, but not on $(3)"; exit 1; }; \
  echo "$(1): failed as it should: $$(grep -E '^FAIL ' $(POWER_FAULTS)/$(1).log)"

power-fault-spef:
	@mkdir -p $(POWER_FAULTS); $(call power_expect_fail,power_no_spef,python3 scripts/power.py $(POWER_NETLIST) \
	  --spef $(POWER_FAULTS)/missing.spef --out $(POWER_FAULTS)/no_spef,parasitics)

# activity of the clock port alone, for every case
power-fault-saif:
	@mkdir -p $(POWER_FAULTS); \
	printf '%s\n' '(SAIFILE' '(SAIFVERSION "2.0")' '(DIRECTION "backward")' '(DIVIDER / )' '(TIMESCALE 1ps)' \
	  '(DURATION 1176000)' ' (INSTANCE checks_bench' '  (INSTANCE bench' '   (INSTANCE dut' '    (NET' \
	  '     (core_clk (T0 588000) (T1 588000) (TZ 0) (TX 0) (TB 0) (TC 2000))' '    )' '   )' '  )' ' )' ')' \
	  > $(POWER_FAULTS)/clock_only.saif; \
	$(call power_expect_fail,power_clock_only,python3 scripts/power.py $(POWER_NETLIST) --spef $(POWER_SPEF) \
	  --out $(POWER_FAULTS)/clock_only $(foreach case,$(POWER_CASES),--saif $(case)=$(POWER_FAULTS)/clock_only.saif),annotates)

power-fault-units:
	@mkdir -p $(POWER_FAULTS); CELL_UNITS_SOURCE=$(POWER_NETLIST) CELL_UNITS_FAULT_DB=$(POWER_FAULTS)/ring.odb \
	  openroad -no_init -no_splash -exit scripts/cell_units_fault.tcl > $(POWER_FAULTS)/ring.make.log 2>&1 \
	  || { echo "could not make the ring database"; exit 1; }; \
	$(call power_expect_fail,cell_units_ring,env CELL_UNITS_DB=$(POWER_FAULTS)/ring.odb \
	  CELL_UNITS_TSV=$(POWER_FAULTS)/ring.tsv openroad -no_init -no_splash -exit scripts/cell_units.tcl,without a unit)

power-fault: power-fault-spef power-fault-saif power-fault-units
