# testbench: case files from the reference model, and the sign-off bench on the RTL
.PHONY: cases bench

cases:
	python3 tests/cases/gen_cases.py

bench: cases
	signoff run signoff/inr_slice.toml --only lock,design,bench --out build/tb/signoff-bench

# register accesses met by a core reset, and the same bench on the unmended bridge, which must fail
.PHONY: reset-access reset-access-fault
reset-access:
	tb/reset_access.sh

reset-access-fault:
	tb/reset_access.sh --fault
