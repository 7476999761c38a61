# Murphi models of the packet protocol and the receive pipeline, checked with rumur outside CI
MODEL_BUILD := build/model
MODEL_THREADS := 4

.PHONY: model model-mutants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_BUILD)/protocol.log $(MODEL_BUILD)/pipeline.log

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run past five minutes fails. The verifier also fails on a cover that is never hit.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.part 2>&1 || { tail -n 60 $@.part; echo "$*: error found or run past 300 s"; exit 1; }
	grep -A 4 'No error found' $@.part
	mv $@.part $@

# Each mutant breaks one rule and must fail; counterexamples go to tests/cases/murphi_*.txt
model-mutants:
	MODEL_BUILD=$(MODEL_BUILD) python3 model/mutants.py
