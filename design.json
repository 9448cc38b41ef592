{
  "top": "nenagh_csc",
  "files": [
    "rtl/revision.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/gate_control.sv",
    "rtl/ahb_slave.sv",
    "rtl/access_bridge_h.sv",
    "rtl/access_bridge_c.sv",
    "rtl/core_regs.sv",
    "rtl/slip_counters.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/ingress.sv",
    "rtl/weight_normalizer.sv",
    "rtl/phase_model.sv",
    "rtl/smoother_lane.sv",
    "rtl/smoother.sv",
    "rtl/branch_metric.sv",
    "rtl/acs.sv",
    "rtl/reversal_buffer.sv",
    "rtl/traceback.sv",
    "rtl/trace_store.sv",
    "rtl/csc_viterbi.sv",
    "rtl/symbol_store.sv",
    "rtl/rewrite.sv",
    "rtl/csc_datapath.sv",
    "rtl/nenagh_csc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nenagh_csc_tb",
    "files": [
      "tb/nenagh_csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=slips",
      "+test=noiseless,start_phase",
      "+test=config,midconfig",
      "+test=carriers",
      "+test=clock_stopped,core_reset",
      "+test=hreset",
      "+test=stress",
      "+test=weights",
      "+test=common_jump,one_carrier",
      "+test=hreset_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nenagh_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
