{
  "top": "cxlha",
  "files": [
    "rtl/cxlha_pkg.sv",
    "rtl/cxlha.sv",
    "rtl/cxlha_ahb_bridge.sv",
    "rtl/cxlha_clock_gate.sv",
    "rtl/cxlha_credit_in.sv",
    "rtl/cxlha_credit_out.sv",
    "rtl/cxlha_fifo.sv",
    "rtl/cxlha_pick_first.sv",
    "rtl/cxlha_pick_round.sv",
    "rtl/cxlha_read_data.sv",
    "rtl/cxlha_regs.sv",
    "rtl/cxlha_req_tracker.sv",
    "rtl/cxlha_reset_sync.sv",
    "rtl/cxlha_sf.sv",
    "rtl/cxlha_sf_bank.sv",
    "rtl/cxlha_sf_rows.sv",
    "rtl/cxlha_snoop_engine.sv",
    "rtl/cxlha_sram_256x64.sv",
    "rtl/cxlha_sram_64x28.sv",
    "rtl/cxlha_sync.sv",
    "rtl/cxlha_write_data.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cxlha_tb",
    "files": [
      "tb/cxlha_tb_pkg.sv",
      "model/cxlha_ref.sv",
      "tb/cxlha_tb_device.sv",
      "tb/cxlha_tb_fabric.sv",
      "tb/cxlha_tb_ahb.sv",
      "tb/cxlha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=snoop_miss",
      "+test=snoop_hit",
      "+test=conflict",
      "+test=victim_full",
      "+test=ordering",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=regs",
      "+test=mixed",
      "+test=random +seed=1",
      "+test=contracts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cxlha_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/cxlha_func.sdc"
    ]
  },
  "goal": {
    "figure": "line_rate_of_depth_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
