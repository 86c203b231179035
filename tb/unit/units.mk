# ----------------------------------------------------------------------------
# units.mk
# Front end, APB, FIFO and reset unit testbenches under Verilator
# ----------------------------------------------------------------------------

ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_BUILD  ?= $(ROOT)/build/units
CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERILATOR   ?= verilator
SEED        ?= 1

RTL  := $(ROOT)/rtl
UNIT := $(ROOT)/tb/unit

# The kit's cell models give the clock gate and tie cells of the wrappers.
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                   -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v

WRAPPERS := $(RTL)/clock_gate.sv $(RTL)/sync_2ff.sv $(RTL)/reset_sync.sv
SRAM     := $(RTL)/sram_512x64.sv $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

apb_csr_tb_FILES        := $(RTL)/apb_bridge.sv $(RTL)/csr.sv $(WRAPPERS)
apb_reset_tb_FILES      := $(RTL)/apb_bridge.sv $(RTL)/csr.sv $(WRAPPERS)
result_fifo_tb_FILES    := $(RTL)/result_fifo.sv $(RTL)/clock_gate.sv
reset_sync_tb_FILES     := $(WRAPPERS)
frontend_lanes_tb_FILES := $(RTL)/sample_frontend.sv $(RTL)/lag_multiplier.sv $(RTL)/gate_accumulator.sv \
                           $(RTL)/lane.sv $(SRAM) $(WRAPPERS)

BENCHES := apb_csr_tb apb_reset_tb result_fifo_tb reset_sync_tb frontend_lanes_tb

.PHONY: units $(BENCHES)

units: $(BENCHES)

$(BENCHES):
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $@ -Mdir $(UNIT_BUILD)/$@ \
	    $(UNIT)/$@.sv $($@_FILES) > $(UNIT_BUILD)/$@_build.log
	$(UNIT_BUILD)/$@/V$@ +seed=$(SEED) +verilator+seed+$(SEED)
