{
  "top": "otdr_tone",
  "files": [
    "rtl/otdr_tone.sv",
    "rtl/tone_*.sv",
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
    "top": "otdr_tone_tb",
    "files": [
      "tb/otdr_tone_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tone"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=quiet",
      "+test=flush",
      "+test=capture",
      "+test=timing",
      "+test=distance"
    ]
  },
  "macros": [],
  "flow": {
    "config": "flow/settings/otdr_tone.mk",
    "sdc": [
      "constraints/otdr_tone.func.sdc",
      "constraints/otdr_tone.shift.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  }
}
