# inr_slice build entry points; each area keeps its rules in its own file
.DEFAULT_GOAL := help

include tb/tb.mk
include model/model.mk
include flow/flow.mk
include tests/unit/unit.mk
include tests/unit/regs/regs.mk
include scripts/checks.mk

.PHONY: help
help:
	@echo "make bench      signoff bench on the RTL"
	@echo "make model      Murphi models (outside CI)"
	@echo "make synth      synthesis"
	@echo "make place      flow through detailed placement"
	@echo "make signoff    every stage from a clean checkout, then the sign-off run"
