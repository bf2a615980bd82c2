{
  "top": "otdr_combiner",
  "files": [
    "rtl/otdr_combiner.sv",
    "rtl/combiner_*.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv"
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
  "bench": {
    "top": "otdr_tb",
    "files": [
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
      "rtl/trace_bridge.sv",
      "rtl/otdr_tone.sv",
      "rtl/tone_*.sv",
      "tb/otdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_combiner",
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
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/settings/otdr_combiner.mk",
    "sdc": [
      "constraints/otdr_combiner.func.sdc",
      "constraints/otdr_combiner.shift.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  }
}
