{
  "top": "dcg",
  "files": [
    "rtl/common/dcg_pkg.sv",
    "rtl/common/dcg_sync.sv",
    "rtl/common/dcg_clock_gate.sv",
    "rtl/tile/dcg_compress.sv",
    "rtl/tile/dcg_correction.sv",
    "rtl/tile/dcg_csa.sv",
    "rtl/tile/dcg_encoder.sv",
    "rtl/tile/dcg_regressor.sv",
    "rtl/tile/dcg_tap_table.sv",
    "rtl/tile/dcg_tile_clocking.sv",
    "rtl/tile/dcg_tile.sv",
    "rtl/top/dcg_accumulators.sv",
    "rtl/top/dcg_clk_end.sv",
    "rtl/top/dcg_code_bank.sv",
    "rtl/top/dcg_error_bank.sv",
    "rtl/top/dcg_hub_gate.sv",
    "rtl/top/dcg_reduction.sv",
    "rtl/top/dcg_refresh.sv",
    "rtl/top/dcg_regfile.sv",
    "rtl/top/dcg_reset.sv",
    "rtl/top/dcg_sample_bank.sv",
    "rtl/top/dcg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcg_tb",
    "files": [
      "tb/dcg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=bursts",
      "+test=masks",
      "+test=converge",
      "+test=freeze",
      "+test=history",
      "+test=apb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dcg_model.py",
  "macros": [
    {
      "name": "dcg_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/dcg.func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
