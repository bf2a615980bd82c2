{
  "top": "otdr_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/otdr_tone.sv",
    "rtl/tone_*.sv",
    "rtl/otdr_combiner.sv",
    "rtl/combiner_*.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/otdr_top.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_divider.sv",
    "rtl/input_register.sv",
    "rtl/sample_station.sv",
    "rtl/result_station.sv",
    "rtl/shot_sequencer.sv",
    "rtl/register_block.sv",
    "rtl/axi_slave.sv",
    "rtl/trace_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "model/otdr_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otdr_tb",
    "files": [
      "tb/otdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=axi",
      "+test=trace",
      "+test=markers",
      "+test=mean",
      "+test=zero",
      "+test=refuse",
      "+test=cut"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "otdr_tone",
    "otdr_combiner"
  ],
  "flow": {
    "config": "flow/settings/otdr_top.mk",
    "sdc": [
      "constraints/otdr_top.func.sdc",
      "constraints/otdr_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  }
}
