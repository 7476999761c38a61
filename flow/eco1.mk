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

# Revision 2's new logic, mapped on its own for the ECO script
$(ECO1_BUILD)/delta/cells.tcl: eco/eco1/delta.sv flow/eco1_delta.tcl flow/eco1_cells.py $(FLOW_BUILD)/synth/1_synth.odb
	mkdir -p $(ECO1_BUILD)/delta
	yosys -c flow/eco1_delta.tcl > $(ECO1_BUILD)/delta/yosys.log 2>&1 || { tail -20 $(ECO1_BUILD)/delta/yosys.log; exit 1; }
	python3 flow/eco1_cells.py $(ECO1_BUILD)/delta/delta.json $@

# The ECO on release 1.1's signed-off database, its detailed routing, fill and outputs, then the GDS and timing.
# Its stages' wall time, from release 1.1's database to the GDS, goes to build/flow/eco1/stage_seconds.
.PHONY: eco1 eco1-signoff
eco1: $(FLOW_BUILD)/eco1/eco1.gds $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/eco1/timing_$(mode)/metrics.txt) \
  $(ECO1_BUILD)/synth/1_2_yosys.v

$(FLOW_BUILD)/eco1/eco1.odb: $(FLOW_BUILD)/eco2/eco2.odb $(ECO1_BUILD)/delta/cells.tcl flow/eco1.tcl flow/eco1_def.py \
  flow/eco1_route.tcl flow/eco1_route.sh $(FLOW_ECO_SCRIPTS)
	rm -rf $(FLOW_BUILD)/eco1
	mkdir -p $(FLOW_BUILD)/eco1
	date +%s > $(FLOW_BUILD)/eco1/start_seconds
	$(FLOW_STAGE) eco1 flow/eco1.tcl
	flow/eco1_route.sh $(FLOW_THREADS)

$(FLOW_BUILD)/eco1/eco1.gds: $(FLOW_BUILD)/eco1/eco1.odb flow/stream_gds.py flow/layout_picture.py
	GDS_ALLOW_EMPTY='fake.*' $(PYTHON_EXE) flow/stream_gds.py inr_slice $(FLOW_BUILD)/eco1/eco1.def $@.part \
	  > $(FLOW_BUILD)/eco1/stream.log 2>&1 || { cat $(FLOW_BUILD)/eco1/stream.log; exit 1; }
	mv $@.part $@
	echo "eco1_stage_seconds $$(( $$(date +%s) - $$(cat $(FLOW_BUILD)/eco1/start_seconds) ))" \
	  | tee $(FLOW_BUILD)/eco1/stage_seconds
	$(PYTHON_EXE) flow/layout_picture.py $@ $(FLOW_BUILD)/eco1/eco1.png

$(FLOW_BUILD)/eco1/timing_%/metrics.txt: $(FLOW_BUILD)/eco1/eco1.odb $(FLOW_TIMING_SCRIPTS)
	FLOW_MODE=$* FLOW_TIMING_DB=eco1 FLOW_SPEF=$(FLOW_BUILD)/eco1 $(FLOW_STAGE) eco1/timing_$* flow/stage_timing.tcl \
	  > /dev/null
	grep -E 'wns|tns|failing|over' $@

# Sign-off of the ECO configuration with the release bars, a --record run, and the own checks on the ECO
# database, after a check that the committed [frozen] table is the one that this ECO implies. Every part runs,
# and the target fails at the end if any of them failed.
eco1-signoff: eco1
	@failed=""; \
	python3 flow/eco1_frozen.py --check || failed="$$failed frozen_table"; \
	signoff run signoff/inr_slice_eco1.toml --release || failed="$$failed signoff"; \
	cp build/signoff/inr_slice_eco1/report.json $(ECO1_BUILD)/signoff_release_report.json 2>/dev/null; \
	signoff run signoff/inr_slice_eco1.toml --record || failed="$$failed signoff_record"; \
	$(MAKE) --no-print-directory eco1-checks || failed="$$failed eco1-checks"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff failed:$$failed"; exit 1; fi
