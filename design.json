{
  "top": "cabac_dec",
  "files": [
    "rtl/cabac_pkg.sv",
    "rtl/cabac_tables_pkg.sv",
    "rtl/cabac_engine_pkg.sv",
    "rtl/cabac_aligner.sv",
    "rtl/cabac_bin_fifo.sv",
    "rtl/cabac_bin_fifo_packer.sv",
    "rtl/cabac_cfg.sv",
    "rtl/cabac_clock_gate.sv",
    "rtl/cabac_coef_out.sv",
    "rtl/cabac_core_ctrl.sv",
    "rtl/cabac_debin.sv",
    "rtl/cabac_debin_group.sv",
    "rtl/cabac_debin_intra.sv",
    "rtl/cabac_debin_lane.sv",
    "rtl/cabac_engine.sv",
    "rtl/cabac_engine_checkpoints.sv",
    "rtl/cabac_engine_contexts.sv",
    "rtl/cabac_engine_line_buffer.sv",
    "rtl/cabac_engine_loop.sv",
    "rtl/cabac_engine_step.sv",
    "rtl/cabac_perf.sv",
    "rtl/cabac_sram_128x64.sv",
    "rtl/cabac_sram_256x64.sv",
    "rtl/cabac_syn_out.sv",
    "rtl/cabac_sync.sv",
    "rtl/cabac_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cabac_dec_tb",
    "files": [
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_128x64.sv",
      "tb/cabac_tb_pattern.sv",
      "tb/cabac_tb_axi_master.sv",
      "tb/cabac_tb_stream_source.sv",
      "tb/cabac_tb_sink.sv",
      "tb/cabac_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=intra +seed=1",
      "+test=mispredict +seed=2",
      "+test=ctb +seed=3",
      "+test=dependent +seed=4",
      "+test=features +seed=5",
      "+test=stream_ends +seed=10",
      "+test=pin_reset +seed=6",
      "+test=core_reset +seed=7",
      "+test=regs +seed=8",
      "+test=fifo_full +seed=9",
      "+test=pairing +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cabac_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cabac_dec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Hardware Design of a High Throughput CABAC Decoder for HEVC (Journal of the Korea Institute of Information and Communication Engineering, 2013), sections III and IV"
    ]
  }
}