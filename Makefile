# inr_slice build entry points; each area keeps its rules in its own file
.DEFAULT_GOAL := help

include tb/tb.mk
include model/model.mk
include flow/flow.mk
include tests/unit/unit.mk
include tests/unit/regs/regs.mk
include scripts/checks.mk
include scripts/clock.mk
include scripts/power.mk
include flow/views.mk

.PHONY: help
help:
	@echo "make bench      signoff bench on the RTL"
	@echo "make model      Murphi models (outside CI)"
	@echo "make synth      synthesis"
	@echo "make place      flow through detailed placement"
	@echo "make signoff    every stage from a clean checkout to GDS, the sign-off run and the own checks"

# Every stage from a clean checkout to GDS, both ECO rounds, then the whole sign-off run with the release bars,
# a second whole run that writes runs/signoff.csv (the tool writes the record only in a run without them), and
# the project's own checks. Every part runs, and the target fails at the end if any of them failed.
SIGNOFF_FLAGS ?= --release
.PHONY: signoff
signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory eco2 || failed="$$failed eco"; \
	signoff run signoff/inr_slice.toml $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	cp build/signoff/inr_slice/report.json build/signoff_release_report.json 2>/dev/null; \
	signoff run signoff/inr_slice.toml --record || failed="$$failed signoff_record"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-clock-slew || failed="$$failed check-clock-slew"; \
	FLOW_CHECK_DB=build/flow/eco2/eco2.odb flow/run_stage.sh 8 check_floorplan_eco2 scripts/check_floorplan.tcl \
	  > /dev/null && grep -qE '^PASSED: 0 failures' build/flow/check_floorplan_eco2/check_floorplan_eco2.log \
	  || failed="$$failed check_floorplan"; \
	grep -E '^(FAIL|PASSED|FAILED)' build/flow/check_floorplan_eco2/check_floorplan_eco2.log; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
