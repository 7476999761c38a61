# Revision 2 as an ECO on release 1.1's signed-off database (the second ECO round's)

ECO1_BUILD := build/eco1
ECO1_TREE := $(ECO1_BUILD)/tree
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(shell find rtl tb model tests constraints -type f -not -name '*.pyc') design.json

.PHONY: eco1-tree eco1-synth

# Patched copy of the design, bench, model and cases
eco1-tree: $(ECO1_TREE)/applied

$(ECO1_TREE)/applied: $(ECO1_PATCHES) $(ECO1_SOURCES)
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r rtl tb model tests constraints design.json $(ECO1_TREE)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_TREE) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL with the release's settings, for the equivalence check
ECO1_SYNTH_DIR := $(CURDIR)/$(ECO1_BUILD)/synth
eco1-synth: $(ECO1_BUILD)/synth/1_2_yosys.v

$(ECO1_BUILD)/synth/1_2_yosys.v: $(ECO1_TREE)/applied flow/config.mk constraints/func.sdc
	rm -rf $(ECO1_BUILD)/synth
	mkdir -p $(ECO1_BUILD)/synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO1_SYNTH_DIR) RESULTS_DIR=$(ECO1_SYNTH_DIR) LOG_DIR=$(ECO1_SYNTH_DIR)/logs \
	  REPORTS_DIR=$(ECO1_SYNTH_DIR)/reports OBJECTS_DIR=$(ECO1_SYNTH_DIR)/objects \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(FLOW_THREADS) \
	  INR_RTL="$$(ls $(CURDIR)/$(ECO1_TREE)/rtl/*.sv | sort | tr '\n' ' ')" synth
	test -s $@

# The patched copy's design and bench in sign-off, as CI runs them
.PHONY: eco1-bench
eco1-bench: $(ECO1_TREE)/applied
	signoff run signoff/inr_slice_eco1.toml --only lock,design,bench --out $(ECO1_BUILD)/signoff-bench
