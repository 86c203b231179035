{
  "top": "talca_ve",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/lag_multiplier.sv",
    "rtl/gate_accumulator.sv",
    "rtl/sample_frontend.sv",
    "rtl/lane.sv",
    "rtl/fma_fp32.sv",
    "rtl/fit_program_rom.sv",
    "rtl/fit_constant_rom.sv",
    "rtl/fit_regfile.sv",
    "rtl/fit_operand.sv",
    "rtl/fit_damping.sv",
    "rtl/fit_convert.sv",
    "rtl/fit_sequencer.sv",
    "rtl/fit_engine.sv",
    "rtl/result_fifo.sv",
    "rtl/apb_bridge.sv",
    "rtl/csr.sv",
    "rtl/talca_ve.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 8.47, "target_ns": 8.47},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "talca_ve_tb",
    "files": ["tb/talca_ve_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 11,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cases +cases=early_shots,special +seed=2",
      "+test=cases +cases=config_change,enable +seed=3",
      "+test=cases +cases=backpressure +seed=4",
      "+test=cases +cases=overrun,drop +seed=5",
      "+test=cases +cases=gates_one,gates_max,batch_max +seed=6",
      "+test=core_reset +cases=gates_one +seed=7",
      "+test=bridge_reset +cases=gates_one +seed=8",
      "+test=both_resets +cases=enable +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=core_reset_phases +cases=drop +seed=10",
      "+test=bridge_reset_phases +cases=drop +seed=11",
      "+test=core_reset_phases +cases=gates_one +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/talca_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
