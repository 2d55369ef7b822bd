{
  "top": "fec_analyzer",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/replay_ram.sv",
    "rtl/map_ram.sv",
    "rtl/record_ram.sv",
    "rtl/clock_reset.sv",
    "rtl/lane_frontend.sv",
    "rtl/deskew_fifo.sv",
    "rtl/deskew_control.sv",
    "rtl/lane_regather.sv",
    "rtl/half_capture.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_corrector.sv",
    "rtl/flit_crc.sv",
    "rtl/capture_port.sv",
    "rtl/replay_log.sv",
    "rtl/event_builder.sv",
    "rtl/burst_queue.sv",
    "rtl/error_mapper.sv",
    "rtl/record_queue.sv",
    "rtl/register_bank.sv",
    "rtl/apb_regs.sv",
    "rtl/fec_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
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
    "top": "fec_analyzer_tb",
    "files": [
      "tb/bench_codec_pkg.sv",
      "tb/link_transmitter.sv",
      "tb/fec_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/flit_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=width",
      "+test=skew",
      "+test=backpressure",
      "+test=apb",
      "+test=overflow",
      "+test=reset_datapath",
      "+test=reset_apb",
      "+test=reset_both +seed=8",
      "+test=lock",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PCI Express Base Specification, Revision 6.0"
    ]
  }
}
