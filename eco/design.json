{
  "top": "sarez_lto",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_128x64.sv",
    "rtl/rx_data_pipe.sv",
    "build/eco/src/rtl/capture_fifo.sv",
    "build/eco/src/rtl/lane_averager.sv",
    "rtl/correlator.sv",
    "rtl/candidate_generator.sv",
    "rtl/solve_mult.sv",
    "rtl/solve_reciprocal.sv",
    "rtl/solve_scale.sv",
    "rtl/solve_bank.sv",
    "rtl/solve_engine.sv",
    "build/eco/src/rtl/best_tracker.sv",
    "rtl/preset_handshake.sv",
    "rtl/region_gate.sv",
    "rtl/training_sequencer.sv",
    "rtl/reg_port.sv",
    "build/eco/src/rtl/reg_block.sv",
    "build/eco/src/rtl/sarez_lto.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "clk_dsp",
      "period_ns": 0.7529,
      "target_ns": 0.7529
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dsp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sarez_lto_tb",
    "files": [
      "build/eco/src/model/sarez_model_pkg.sv",
      "tb/sarez_lto_reference.sv",
      "sim/fakeram7_2048x39.sv",
      "sim/fakeram7_128x64.sv",
      "build/eco/src/tb/sarez_lto_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=bank",
      "+test=phase,dsp_restart,dsp_arming",
      "+test=order,scores",
      "+test=resets",
      "+test=reset_min",
      "+test=registers,no_ack,reset_access",
      "+test=overflow",
      "+test=resets,reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets,reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets,reset_min +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/sarez_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
