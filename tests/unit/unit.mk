# unit benches of the FP32 lane with the BF16 rounding, and of the macro wrappers
UNIT_BUILD := build/arith/unit
UNIT_SOURCES := tests/unit/icg_model.sv rtl/clock_gate.sv rtl/fp32_lane.sv rtl/bf16_round.sv tests/unit/lane_tb.sv
UNIT_VECTORS := tests/cases/fp32_lane.hex tests/cases/fp32_bf16.hex
UNIT_JOBS ?= 2

.PHONY: unit unit-vectors unit-vectors-check unit-macros unit-acc

unit: unit-vectors-check unit-macros unit-acc $(UNIT_BUILD)/obj/Vlane_tb
	$(UNIT_BUILD)/obj/Vlane_tb +verilator+rand+reset+2 +verilator+seed+7 +lane_vectors=tests/cases/fp32_lane.hex +round_vectors=tests/cases/fp32_bf16.hex

# The committed vectors must be what the generator writes today
unit-vectors-check:
	python3 tests/cases/gen_fp32_vectors.py --out $(UNIT_BUILD)/cases
	cmp $(UNIT_BUILD)/cases/fp32_lane.hex tests/cases/fp32_lane.hex
	cmp $(UNIT_BUILD)/cases/fp32_bf16.hex tests/cases/fp32_bf16.hex

# Rewrites the committed vectors
unit-vectors:
	python3 tests/cases/gen_fp32_vectors.py --out tests/cases

$(UNIT_BUILD)/obj/Vlane_tb: $(UNIT_SOURCES)
	verilator --binary --timing -j $(UNIT_JOBS) --x-assign unique --x-initial unique -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module lane_tb -Mdir $(UNIT_BUILD)/obj -o Vlane_tb $(UNIT_SOURCES)

# Macro wrappers. MACRO_WRAPPERS can name a modified copy, so the bench can be run against a faulty gate.
MACRO_UNIT_BUILD ?= build/macros/unit
MACRO_WRAPPERS ?= rtl/acc_macro.sv rtl/undo_macro.sv
MACRO_UNIT_SOURCES := tests/unit/icg_model.sv rtl/clock_gate.sv rtl/macros/fakeregfile_128x64.sv \
  rtl/macros/fakeram_256x128.sv $(MACRO_WRAPPERS) tests/unit/macro_tb.sv

unit-macros: $(MACRO_UNIT_BUILD)/obj/Vmacro_tb
	$(MACRO_UNIT_BUILD)/obj/Vmacro_tb +verilator+rand+reset+2 +verilator+seed+7

$(MACRO_UNIT_BUILD)/obj/Vmacro_tb: $(MACRO_UNIT_SOURCES)
	mkdir -p $(MACRO_UNIT_BUILD)
	verilator --binary --timing -j $(UNIT_JOBS) --x-assign unique --x-initial unique -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module macro_tb -Mdir $(MACRO_UNIT_BUILD)/obj -o Vmacro_tb $(MACRO_UNIT_SOURCES)

# Accumulation buffer. ACC_BUFFER_SOURCE can name a modified copy, built in a folder of its own.
ACC_BUFFER_BUILD ?= build/acc_buffer/unit
ACC_BUFFER_SOURCE ?= rtl/acc_buffer.sv
ACC_BUFFER_SEED ?= 1
ACC_BUFFER_SOURCES := tests/unit/icg_model.sv rtl/clock_gate.sv rtl/macros/fakeregfile_128x64.sv rtl/acc_macro.sv \
  $(ACC_BUFFER_SOURCE) tests/unit/acc_buffer_tb.sv

unit-acc: $(ACC_BUFFER_BUILD)/obj/Vacc_buffer_tb
	$(ACC_BUFFER_BUILD)/obj/Vacc_buffer_tb +verilator+rand+reset+2 +verilator+seed+$(ACC_BUFFER_SEED) +seed=$(ACC_BUFFER_SEED)

$(ACC_BUFFER_BUILD)/obj/Vacc_buffer_tb: $(ACC_BUFFER_SOURCES)
	mkdir -p $(ACC_BUFFER_BUILD)
	verilator --binary --timing -j $(UNIT_JOBS) --x-assign unique --x-initial unique -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module acc_buffer_tb -Mdir $(ACC_BUFFER_BUILD)/obj -o Vacc_buffer_tb $(ACC_BUFFER_SOURCES)
