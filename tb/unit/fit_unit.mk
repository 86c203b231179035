# ----------------------------------------------------------------------------
# fit_unit.mk
# Fit engine unit testbenches under Verilator
# ----------------------------------------------------------------------------

ROOT         ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_BUILD   ?= $(ROOT)/build/fit_unit
CELL_MODELS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PYTHON       ?= python3
VERILATOR    ?= verilator
SEED         ?= 1
FMA_COUNT    ?= 500000
HELPER_COUNT ?= 300000
FITS         ?= 5,1,12,40
FULL_PERCENT ?= 30
RESET_CHECKS ?= 3

RTL  := $(ROOT)/rtl
UNIT := $(ROOT)/tb/unit

VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                   -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v

ENGINE_CORE := $(RTL)/fit_engine.sv $(RTL)/fit_sequencer.sv $(RTL)/fit_operand.sv \
               $(RTL)/fit_damping.sv $(RTL)/fit_regfile.sv $(RTL)/fma_fp32.sv \
               $(RTL)/fit_convert.sv $(RTL)/clock_gate.sv
ENGINE_RTL  := $(ENGINE_CORE) $(RTL)/fit_program_rom.sv $(RTL)/fit_constant_rom.sv

.PHONY: fit-unit fit-fma fit-convert fit-engine fit-engine-directed

fit-unit: fit-fma fit-convert fit-engine fit-engine-directed

# Multiply-add
fit-fma:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) $(ROOT)/model/fp32.py vectors $(FMA_COUNT) $(SEED) > $(UNIT_BUILD)/fma_vectors.txt
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fma_fp32_tb -Mdir $(UNIT_BUILD)/fma \
	    $(UNIT)/fma_fp32_tb.sv $(RTL)/fma_fp32.sv $(RTL)/clock_gate.sv > $(UNIT_BUILD)/fma_build.log
	$(UNIT_BUILD)/fma/Vfma_fp32_tb +vectors=$(UNIT_BUILD)/fma_vectors.txt

# Helper operations
fit-convert:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) $(UNIT)/fit_convert_vectors.py $(HELPER_COUNT) $(SEED) > $(UNIT_BUILD)/convert_vectors.txt
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fit_convert_tb -Mdir $(UNIT_BUILD)/convert \
	    $(UNIT)/fit_convert_tb.sv $(RTL)/fit_convert.sv $(RTL)/clock_gate.sv > $(UNIT_BUILD)/convert_build.log
	$(UNIT_BUILD)/convert/Vfit_convert_tb +vectors=$(UNIT_BUILD)/convert_vectors.txt

# Whole engine on the generated program, results and SEND cycles
fit-engine:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) $(UNIT)/fit_engine_case.py --seed $(SEED) --fits $(FITS) $(UNIT_BUILD)/engine_case.txt
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fit_engine_tb -Mdir $(UNIT_BUILD)/engine \
	    $(UNIT)/fit_engine_tb.sv $(ENGINE_RTL) > $(UNIT_BUILD)/engine_build.log
	$(UNIT_BUILD)/engine/Vfit_engine_tb +case=$(UNIT_BUILD)/engine_case.txt +full=$(FULL_PERCENT) +resets=$(RESET_CHECKS)

# Whole engine on a short program of its own, with acc on WAIT and SEND
fit-engine-directed:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) $(UNIT)/fit_engine_directed.py --seed $(SEED) $(UNIT_BUILD)/directed_rom.sv \
	    $(UNIT_BUILD)/directed_case.txt
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fit_engine_tb -Mdir $(UNIT_BUILD)/directed \
	    $(UNIT)/fit_engine_tb.sv $(ENGINE_CORE) $(UNIT_BUILD)/directed_rom.sv > $(UNIT_BUILD)/directed_build.log
	$(UNIT_BUILD)/directed/Vfit_engine_tb +case=$(UNIT_BUILD)/directed_case.txt +full=$(FULL_PERCENT) \
	    +resets=$(RESET_CHECKS)
