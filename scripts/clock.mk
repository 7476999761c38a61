# Clock arrival report of the routed block beside the tree stage, and the picture of the units
CLOCK_BUILD ?= build/clock_work
CLOCK_DB ?= build/flow/eco2/eco2.odb
CLOCK_SPEF ?= $(patsubst %/,%,$(dir $(CLOCK_DB)))
CLOCK_TREE_DB ?= build/flow/cts/cts.odb
CLOCK_CORNERS := slow typical fast
CLOCK_THREADS := 4

# One OpenROAD session per database and corner, writing CLOCK_BUILD/clock_STAGE_CORNER.{txt,tsv,log}
clock_session = FLOW_THREADS=$(CLOCK_THREADS) CLOCK_DB=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$(3) CLOCK_BESIDE=$(4) \
  CLOCK_OUT=$(CLOCK_BUILD) openroad -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl \
  > $(CLOCK_BUILD)/clock_$(basename $(notdir $(1)))_$(3).log 2>&1

.PHONY: clock-report unit-picture

# The tree stage on placement-estimated parasitics first, then the routed block on its SPEF beside it. The
# databases are read as they are: naming them as prerequisites would let make rebuild the flow first.
clock-report:
	@for file in $(CLOCK_DB) $(CLOCK_TREE_DB) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF)/$(corner).spef); do \
	  test -f $$file || { echo "clock report: no $$file"; exit 1; }; done
	@mkdir -p $(CLOCK_BUILD); failed=""; \
	tree=$(basename $(notdir $(CLOCK_TREE_DB))); routed=$(basename $(notdir $(CLOCK_DB))); \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCK_BUILD)/clock_$${tree}_$$corner.* $(CLOCK_BUILD)/clock_$${routed}_$$corner.*; \
	  $(call clock_session,$(CLOCK_TREE_DB),,$$corner,) || failed="$$failed $$tree/$$corner"; \
	  $(call clock_session,$(CLOCK_DB),$(CLOCK_SPEF),$$corner,$(CLOCK_BUILD)/clock_$${tree}_$$corner.tsv) \
	    || failed="$$failed $$routed/$$corner"; \
	done; \
	for corner in $(CLOCK_CORNERS); do cat $(CLOCK_BUILD)/clock_$${routed}_$$corner.txt 2>/dev/null; echo; done; \
	if [ -n "$$failed" ]; then echo "clock report failed:$$failed (logs in $(CLOCK_BUILD))"; exit 1; fi

# Standard cells coloured by unit, macros outlined and named, at the size of the README's picture. The routed
# picture of flow/layout_picture.py stays beside it. Units come from UNIT_TSV, or from scripts/cell_units.tcl
# run on the database.
UNIT_DB ?= $(CLOCK_DB)
UNIT_DEF ?= $(basename $(UNIT_DB)).def
UNIT_STAGE = $(basename $(notdir $(UNIT_DB)))
UNIT_TSV ?=
UNIT_PICTURE ?= $(CLOCK_BUILD)/unit_picture_$(UNIT_STAGE).png
UNIT_TITLE ?= $(UNIT_STAGE), cells by unit

unit-picture:
	@test -f $(UNIT_DEF) || { echo "unit picture: no $(UNIT_DEF)"; exit 1; }
	@mkdir -p $(CLOCK_BUILD) $(dir $(UNIT_PICTURE)); units="$(UNIT_TSV)"; \
	if [ -z "$$units" ]; then \
	  units=$(CLOCK_BUILD)/cell_units_$(UNIT_STAGE).tsv; \
	  CELL_UNITS_DB=$(UNIT_DB) CELL_UNITS_TSV=$$units openroad -no_init -no_splash -exit scripts/cell_units.tcl \
	    > $(CLOCK_BUILD)/cell_units_$(UNIT_STAGE).log 2>&1 \
	    || { grep -E '^FAIL' $(CLOCK_BUILD)/cell_units_$(UNIT_STAGE).log; echo "unit picture: no unit table"; exit 1; }; \
	fi; \
	$(PYTHON_EXE) flow/unit_picture.py $(UNIT_DEF) $(UNIT_PICTURE) --units $$units --title "$(UNIT_TITLE)"
