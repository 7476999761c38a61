# testbench: case files from the reference model, and the sign-off bench on the RTL
.PHONY: cases bench

cases:
	python3 tests/cases/gen_cases.py

bench: cases
	signoff run signoff/inr_slice.toml --only lock,design,bench --out build/tb/signoff-bench
