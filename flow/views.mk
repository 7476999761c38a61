# Hand-off views for chip integration, taken from the signed-off stage

VIEWS_STAGE ?= eco2
VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEWS_SOURCE := $(FLOW_BUILD)/$(VIEWS_STAGE)
VIEWS_DB := $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb
VIEWS_CORNERS := SS TT FF
export VIEWS_THREADS := 4

# Flow corner of each kit corner
flow_corner = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))

VIEWS := $(addprefix $(VIEWS_DIR)/inr_slice,.gds .lef .v _physical.v _func.sdc _shift.sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_DIR)/inr_slice_,func_$(corner).lib func_$(corner)_min.lib $(corner).spef))

.PHONY: views check-views check-views-fault

views: $(VIEWS) $(VIEWS_DIR)/README.txt

$(VIEWS_DIR) $(VIEWS_WORK):
	mkdir -p $@

# Layout
$(VIEWS_DIR)/inr_slice.gds: $(VIEWS_SOURCE)/$(VIEWS_STAGE).gds | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/inr_slice.lef $(VIEWS_DIR)/inr_slice.v &: $(VIEWS_DB) flow/views_abstract.tcl | $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_WORK=$(VIEWS_WORK) VIEWS_LEF=$(VIEWS_DIR)/inr_slice.lef \
	  VIEWS_NETLIST=$(VIEWS_DIR)/inr_slice.v openroad -no_init -no_splash -threads $(VIEWS_THREADS) \
	  -exit flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail $(VIEWS_WORK)/abstract.log; exit 1; }
	grep '^M7 obstructions' $(VIEWS_WORK)/abstract.log

$(VIEWS_DIR)/inr_slice_physical.v: $(VIEWS_DB) | $(VIEWS_DIR)
	cp $(VIEWS_SOURCE)/$(VIEWS_STAGE).v $@

$(VIEWS_DIR)/inr_slice_%.spef: $(VIEWS_DB) | $(VIEWS_DIR)
	cp $(VIEWS_SOURCE)/$(call flow_corner,$*).spef $@

# Constraints as signed off
$(VIEWS_DIR)/inr_slice_%.sdc: constraints/%.sdc | $(VIEWS_DIR)
	cp $< $@

# Timing models
# write_timing_model adds the delay of the clock port's driving cell to every arc, so the models are written
# from a copy of func.sdc whose driving cell leaves out the clock ports. Nothing else differs.
$(VIEWS_WORK)/func_views.sdc: constraints/func.sdc | $(VIEWS_WORK)
	sed -e '/^set_driving_cell .*\[all_inputs\]$$/i # Copy for write_timing_model: no driving cell on the clock ports, whose delay it would add to every arc' \
	  -e 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@.part
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@.part
	mv $@.part $@

# Each corner's model with the late clock-to-output, and its copy with the early one
define views_liberty
$(VIEWS_DIR)/inr_slice_func_$(1).lib $(VIEWS_DIR)/inr_slice_func_$(1)_min.lib &: $(VIEWS_DB) $(VIEWS_WORK)/func_views.sdc \
  flow/views_liberty.tcl flow/views_liberty.py flow/timing_views.tcl | $(VIEWS_DIR)
	VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_CORNER=$(call flow_corner,$(1)) VIEWS_SDC=$(VIEWS_WORK)/func_views.sdc \
	  VIEWS_LIBRARY=inr_slice_func_$(1) VIEWS_MODEL=$(VIEWS_WORK)/model_$(1).lib VIEWS_PORTS=$(VIEWS_WORK)/ports_$(1).txt \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$(1).log 2>&1 \
	  || { tail $(VIEWS_WORK)/liberty_$(1).log; exit 1; }
	python3 flow/views_liberty.py $(VIEWS_WORK)/model_$(1).lib $(VIEWS_WORK)/ports_$(1).txt $(VIEWS_WORK)/func_views.sdc \
	  $(VIEWS_DIR)/inr_slice_func_$(1).lib.part $(VIEWS_DIR)/inr_slice_func_$(1)_min.lib.part
	mv $(VIEWS_DIR)/inr_slice_func_$(1).lib.part $(VIEWS_DIR)/inr_slice_func_$(1).lib
	mv $(VIEWS_DIR)/inr_slice_func_$(1)_min.lib.part $(VIEWS_DIR)/inr_slice_func_$(1)_min.lib
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(corner))))

$(VIEWS_DIR)/README.txt: flow/views_readme.txt $(VIEWS) | $(VIEWS_DIR)
	{ cat $<; echo; echo "Built from $(VIEWS_SOURCE) by make views."; echo; \
	  cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS)); } > $@

# Views check
VIEWS_CHECK = python3 scripts/check_views.py --stage $(VIEWS_SOURCE)

check-views: $(VIEWS) $(VIEWS_DIR)/README.txt scripts/check_views.py scripts/check_views.tcl
	@$(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(VIEWS_WORK)/check > $(VIEWS_WORK)/check_views.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|PASSED|FAILED)' $(VIEWS_WORK)/check_views.log; exit $$status

# The check must fail on a damaged copy of a view, at the item named: an M7 obstruction on a host-bus track,
# a pin moved from M4 to M3, and write_timing_model's own SS model in place of the corrected one
VIEWS_FAULTS := $(VIEWS_WORK)/faults
views_fault = rm -rf $(VIEWS_FAULTS)/$(1); mkdir -p $(VIEWS_FAULTS)/$(1); \
  for view in $(abspath $(VIEWS) $(VIEWS_DIR)/README.txt); do ln -s $$view $(VIEWS_FAULTS)/$(1)/; done; \
  rm $(VIEWS_FAULTS)/$(1)/$(2)

views_expect_fail = if $(VIEWS_CHECK) --views $(VIEWS_FAULTS)/$(1) --work $(VIEWS_FAULTS)/$(1)/check $(2) \
    > $(VIEWS_FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed a bad view"; exit 1; fi; \
  grep -E '^FAIL $(3): ' $(VIEWS_FAULTS)/$(1).log || { echo "$(1): no failure at $(3)"; exit 1; }

check-views-fault: $(VIEWS) $(VIEWS_DIR)/README.txt scripts/check_views.py scripts/check_views.tcl
	@$(call views_fault,host_bus_obstruction,inr_slice.lef); \
	sed '/^    LAYER M7 ;$$/a\      RECT 19.200 50.000 19.232 51.000 ;' $(VIEWS_DIR)/inr_slice.lef \
	  > $(VIEWS_FAULTS)/host_bus_obstruction/inr_slice.lef; \
	$(call views_expect_fail,host_bus_obstruction,--only outline lef_pins host_bus m7_cover,host_bus)
	@$(call views_fault,pin_layer,inr_slice.lef); \
	sed '/^  PIN rx_tvalid$$/,/^  END rx_tvalid$$/s/LAYER M4 ;/LAYER M3 ;/' $(VIEWS_DIR)/inr_slice.lef \
	  > $(VIEWS_FAULTS)/pin_layer/inr_slice.lef; \
	$(call views_expect_fail,pin_layer,--only outline lef_pins host_bus m7_cover,lef_pins)
	@$(call views_fault,stock_model,inr_slice_func_SS.lib); rm $(VIEWS_FAULTS)/stock_model/inr_slice_func_SS_min.lib; \
	cp $(VIEWS_WORK)/model_SS.lib $(VIEWS_FAULTS)/stock_model/inr_slice_func_SS.lib; \
	sed 's/^library (inr_slice_func_SS)/library (inr_slice_func_SS_min)/' $(VIEWS_WORK)/model_SS.lib \
	  > $(VIEWS_FAULTS)/stock_model/inr_slice_func_SS_min.lib; \
	$(call views_expect_fail,stock_model,--corners SS --only port_timing,port_timing_ss)
