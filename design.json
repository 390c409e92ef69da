{
  "top": "fpk_top",
  "files": [
    "rtl/fpk_clock_gate.sv",
    "rtl/fpk_clock_mux.sv",
    "rtl/fpk_clock_or.sv",
    "rtl/fpk_clock_buffer.sv",
    "rtl/fpk_sync.sv",
    "rtl/fpk_reset_sync.sv",
    "rtl/fpk_sram_128x64.sv",
    "rtl/fpk_sram_64x64.sv",
    "rtl/fpk_sram_256x256.sv",
    "rtl/fpk_ingress.sv",
    "rtl/fpk_pool.sv",
    "rtl/fpk_staging.sv",
    "rtl/fpk_select.sv",
    "rtl/fpk_build.sv",
    "rtl/fpk_crc.sv",
    "rtl/fpk_fec.sv",
    "rtl/fpk_replay.sv",
    "rtl/fpk_txfifo.sv",
    "rtl/fpk_pipe_tx.sv",
    "rtl/fpk_txclk.sv",
    "rtl/fpk_regs.sv",
    "rtl/fpk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpk_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/fakeram7_256x256.sv",
      "tb/fpk_ref.sv",
      "tb/fpk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=nak",
      "+test=rate",
      "+test=resets",
      "+test=wake",
      "+test=corners",
      "+test=cdc",
      "+test=regs",
      "+test=idle",
      "+test=window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/fpk_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_64g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_half",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
