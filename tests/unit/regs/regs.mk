# unit bench of the register bridge and register file
.PHONY: unit-regs unit-regs-mutants

unit-regs:
	python3 tests/unit/regs/run.py --jobs 2

unit-regs-mutants:
	python3 tests/unit/regs/mutants.py --jobs 2
