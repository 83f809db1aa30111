{
  "top": "dms",
  "files": [
    "rtl/dms_clock_gate.sv",
    "rtl/dms_sync.sv",
    "rtl/dms_reset_sync.sv",
    "rtl/dms_sram.sv",
    "rtl/dms_ring.sv",
    "rtl/dms_settings.sv",
    "rtl/dms_in.sv",
    "rtl/dms_bin.sv",
    "rtl/dms_line_port.sv",
    "rtl/dms_raw_lines.sv",
    "rtl/dms_vresample.sv",
    "rtl/dms_motion.sv",
    "rtl/dms_blend.sv",
    "rtl/dms_fused_lines.sv",
    "rtl/dms_window.sv",
    "rtl/dms_direction.sv",
    "rtl/dms_green.sv",
    "rtl/dms_chroma.sv",
    "rtl/dms_out.sv",
    "rtl/dms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dms_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/OR2x2_ASAP7_75t_L.sv",
      "tb/models/AND2x2_ASAP7_75t_L.sv",
      "tb/models/INVx1_ASAP7_75t_L.sv",
      "tb/fakeram7_2048x39.sv",
      "tb/dms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=frames",
      "+test=extremes",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=width_change",
      "+test=errors",
      "+test=stop",
      "+test=random",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
