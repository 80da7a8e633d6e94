{
  "top": "lerma_fec",
  "files": [
    "build/lowpower/rtl/common/clock_gate.sv",
    "build/lowpower/rtl/common/reset_sync.sv",
    "build/lowpower/rtl/engine/decoded_out.sv",
    "build/lowpower/rtl/engine/engine_ctrl.sv",
    "build/lowpower/rtl/engine/ext_scale.sv",
    "build/lowpower/rtl/engine/fetch_unpack.sv",
    "build/lowpower/rtl/engine/interleave_addr.sv",
    "build/lowpower/rtl/engine/perf_counters.sv",
    "build/lowpower/rtl/engine/siso.sv",
    "build/lowpower/rtl/engine/sram_1p_1024x16.sv",
    "build/lowpower/rtl/engine/sram_2p_1024x32.sv",
    "build/lowpower/rtl/engine/turbo_engine.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/deint_arbiter.sv",
    "rtl/top/deint_bank.sv",
    "rtl/top/deint_read_port.sv",
    "rtl/top/frame_format.sv",
    "rtl/top/ingest.sv",
    "rtl/top/lerma_fec.sv",
    "rtl/top/out_arbiter.sv",
    "rtl/top/out_buffer.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/round_robin.sv",
    "rtl/top/scheduler.sv",
    "rtl/top/viterbi.sv",
    "rtl/top/viterbi_acs.sv",
    "rtl/top/viterbi_input.sv",
    "rtl/top/viterbi_output.sv",
    "rtl/top/viterbi_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ctrl_clk",
      "period_ns": 19.416,
      "target_ns": 19.416
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lerma_fec_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/dm_beat_driver.sv",
      "tb/fr_stream_checker.sv",
      "tb/lerma_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +variant=eco",
      "+test=single",
      "+test=conv",
      "+test=punct",
      "+test=backpressure +variant=eco",
      "+test=tables",
      "+test=reconfig +variant=eco",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=registers",
      "+test=ingest_errors",
      "+test=full_region"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/turbo.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "turbo_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lerma_fec/config.mk",
    "sdc": [
      "constraints/lerma_fec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
