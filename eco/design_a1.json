{
  "top": "pge",
  "files": [
    "build/a1/rtl/pge.sv",
    "build/a1/rtl/pge_apb.sv",
    "build/a1/rtl/pge_bridge.sv",
    "build/a1/rtl/pge_clock_gate.sv",
    "build/a1/rtl/pge_datapath.sv",
    "build/a1/rtl/pge_fill.sv",
    "build/a1/rtl/pge_mask.sv",
    "build/a1/rtl/pge_out.sv",
    "build/a1/rtl/pge_reset_sync.sv",
    "build/a1/rtl/pge_seq.sv",
    "build/a1/rtl/pge_sram_128x64.sv",
    "build/a1/rtl/pge_sram_256x128.sv",
    "build/a1/rtl/pge_sram_256x64.sv",
    "build/a1/rtl/pge_staging.sv",
    "build/a1/rtl/pge_staging_block.sv",
    "build/a1/rtl/pge_sync.sv",
    "build/a1/rtl/pge_tile_buffer.sv",
    "build/a1/rtl/pge_xpose.sv"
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
      "build/a1/tb/pge_tb_pkg.sv",
      "build/a1/tb/pge_tb_memory.sv",
      "build/a1/tb/pge_tb_sink.sv",
      "build/a1/tb/pge_tb_apb.sv",
      "build/a1/tb/pge_tb.sv"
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
