# The project's own checks on a netlist; each prints one verdict line and fails on a miss or on what it cannot read
CHECK_BUILD := build/checks
export CHECK_BUILD
CHECK_NETLIST ?= $(firstword $(wildcard build/flow/eco2/eco2.odb build/flow/eco/eco.odb build/flow/final/final.odb) \
  build/flow/place/place.odb)
CHECK_SPEF ?= $(wildcard $(dir $(CHECK_NETLIST))typical.spef)
export CHECK_THREADS := 3

# Runs a check with its output in CHECK_BUILD/NAME.log, and prints that output
check_run = mkdir -p $(CHECK_BUILD); start=$$(date +%s); \
  $(2) > $(CHECK_BUILD)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|chain|cells|ungated|clock not|workload|partial|idle) ' $(CHECK_BUILD)/$(1).log; \
  echo "$(1): $$(( $$(date +%s) - start )) s" > $(CHECK_BUILD)/$(1).seconds; exit $$status
check_openroad = CHECK_NETLIST=$(1) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(2)

.PHONY: checks power-share gated-share slvt-share scan-shift reset-x crc-buffer macro-clock-idle checks-faults \
  power-share-fault gated-share-fault slvt-share-fault scan-shift-fault reset-x-fault crc-buffer-fault \
  macro-clock-idle-fault

power-share:
	@$(call check_run,power_share,python3 scripts/power_share.py $(CHECK_NETLIST) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)))

gated-share:
	@$(call check_run,gated_share,$(call check_openroad,$(CHECK_NETLIST),scripts/gated_share.tcl))

slvt-share:
	@$(call check_run,slvt_share,$(call check_openroad,$(CHECK_NETLIST),scripts/slvt_share.tcl))

scan-shift:
	@$(call check_run,scan_shift,python3 scripts/scan_shift.py $(CHECK_NETLIST))

# CHECK_RTL names another RTL folder, such as an ECO's patched copy
CHECK_RTL ?=
reset-x:
	@$(call check_run,reset_x,python3 scripts/reset_x.py $(if $(CHECK_RTL),--rtl $(CHECK_RTL)))

crc-buffer:
	@$(call check_run,crc_buffer,python3 scripts/crc_buffer.py $(CHECK_NETLIST))

# CHECK_IDLE_GATES names clock gates whose outputs must stay still in the idle windows too
CHECK_IDLE_GATES ?=
macro-clock-idle:
	@$(call check_run,macro_clock_idle,python3 scripts/macro_clock_idle.py $(CHECK_NETLIST) \
	  $(foreach gate,$(CHECK_IDLE_GATES),--gate $(gate)))

# Every check runs, and the target fails at the end if any of them failed
CHECKS := power-share gated-share slvt-share scan-shift reset-x crc-buffer macro-clock-idle
checks:
	@failed=""; for check in $(CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# Failure runs: each check must fail on a bad input, kept in CHECK_BUILD/faults
CHECK_FAULTS := $(CHECK_BUILD)/faults
CHECK_FAULT_SOURCE ?= $(CHECK_NETLIST)
fault_db = mkdir -p $(CHECK_FAULTS); CHECK_FAULT=$(1) CHECK_FAULT_DB=$(CHECK_FAULTS)/$(1).odb \
  $(call check_openroad,$(CHECK_FAULT_SOURCE),scripts/check_faults.tcl) > $(CHECK_FAULTS)/$(1).make.log 2>&1 \
  || { echo "could not make the $(1) database"; exit 1; }
expect_fail = if $(2) > $(CHECK_FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  echo "$(1): failed as it should: $$(grep -E '^FAIL [a-z_]+: ' $(CHECK_FAULTS)/$(1).log)"
expect_reason = grep -qE '^FAIL [a-z_]+: .*$(2)' $(CHECK_FAULTS)/$(1).log \
  || { echo "$(1): failed, but not on $(2)"; exit 1; }

power-share-fault:
	@mkdir -p $(CHECK_FAULTS); $(call expect_fail,power_share_idle_as_full,python3 scripts/power_share.py \
	  $(CHECK_FAULT_SOURCE) --run idle=test=workload --out $(CHECK_FAULTS)/power_share)

gated-share-fault:
	@$(call fault_db,ungated); \
	$(call expect_fail,gated_share_ungated,$(call check_openroad,$(CHECK_FAULTS)/ungated.odb,scripts/gated_share.tcl))

slvt-share-fault:
	@$(call fault_db,slvt); \
	$(call expect_fail,slvt_share_all_slvt,$(call check_openroad,$(CHECK_FAULTS)/slvt.odb,scripts/slvt_share.tcl))

scan-shift-fault:
	@$(call fault_db,broken_chain); $(call fault_db,short_chain); \
	$(call expect_fail,scan_shift_broken,python3 scripts/scan_shift.py $(CHECK_FAULTS)/broken_chain.odb); \
	$(call expect_fail,scan_shift_short,python3 scripts/scan_shift.py $(CHECK_FAULTS)/short_chain.odb)

# reg_ack loses its reset in a copy of the RTL
reset-x-fault:
	@rm -rf $(CHECK_FAULTS)/rtl_reg_ack; mkdir -p $(CHECK_FAULTS); cp -r rtl $(CHECK_FAULTS)/rtl_reg_ack; \
	sed -i '/reg_ack <= 1.b0;/d' $(CHECK_FAULTS)/rtl_reg_ack/reg_bridge.sv; \
	$(call expect_fail,reset_x_reg_ack,python3 scripts/reset_x.py --rtl $(CHECK_FAULTS)/rtl_reg_ack \
	  --out $(CHECK_FAULTS)/reset_x)

crc-buffer-fault:
	@$(call fault_db,buffer_bit); \
	$(call expect_fail,crc_buffer_bit,python3 scripts/crc_buffer.py $(CHECK_FAULTS)/buffer_bit.odb)

# The full-load workload stands in for the first idle case. Then one macro clock pin is cut from an idle window,
# which is given for every case.
macro-clock-idle-fault:
	@mkdir -p $(CHECK_FAULTS); $(call expect_fail,macro_clock_idle_workload,python3 scripts/macro_clock_idle.py \
	  $(CHECK_FAULT_SOURCE) --run idle=test=workload --out $(CHECK_FAULTS)/macro_clock_idle); \
	$(call expect_reason,macro_clock_idle_workload,toggling: idle u_); \
	sed '0,/^      (wclk /{//d}' $(CHECK_FAULTS)/macro_clock_idle/idle_seed2.saif > $(CHECK_FAULTS)/no_wclk.saif \
	  || { echo "no idle window to cut a pin from"; exit 1; }; \
	$(call expect_fail,macro_clock_idle_no_pin,python3 scripts/macro_clock_idle.py $(CHECK_FAULT_SOURCE) \
	  $(foreach case,idle idle_seed2 idle_seed3,--saif $(case)=$(CHECK_FAULTS)/no_wclk.saif) \
	  --out $(CHECK_FAULTS)/macro_clock_idle_no_pin); \
	$(call expect_reason,macro_clock_idle_no_pin,not in the activity: idle u_)

checks-faults: power-share-fault gated-share-fault slvt-share-fault scan-shift-fault reset-x-fault crc-buffer-fault \
  macro-clock-idle-fault
