{
  "top": "pge",
  "files": [
    "rtl/pge.sv",
    "rtl/pge_apb.sv",
    "rtl/pge_bridge.sv",
    "rtl/pge_clock_gate.sv",
    "rtl/pge_datapath.sv",
    "rtl/pge_fill.sv",
    "rtl/pge_mask.sv",
    "rtl/pge_out.sv",
    "rtl/pge_reset_sync.sv",
    "rtl/pge_seq.sv",
    "rtl/pge_sram_128x64.sv",
    "rtl/pge_sram_256x128.sv",
    "rtl/pge_sram_256x64.sv",
    "rtl/pge_staging.sv",
    "rtl/pge_staging_block.sv",
    "rtl/pge_sync.sv",
    "rtl/pge_tile_buffer.sv",
    "rtl/pge_xpose.sv"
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
    "top": "pge_tb",
    "files": [
      "tb/pge_tb_pkg.sv",
      "tb/pge_tb_memory.sv",
      "tb/pge_tb_sink.sv",
      "tb/pge_tb_apb.sv",
      "tb/pge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=2",
      "+test=random +seed=3",
      "+test=first_tile +seed=4",
      "+test=late_burst +seed=5",
      "+test=drain_stall +seed=6",
      "+test=interleave +seed=7",
      "+test=reset_phase +seed=8",
      "+test=core_reset +seed=9",
      "+test=apb_reset +seed=10",
      "+test=both_resets +seed=11",
      "+test=registers +seed=12",
      "+test=backpressure +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pge_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pge_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
