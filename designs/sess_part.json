{
  "top": "sess_part",
  "files": [
    "rtl/sess_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sess_toeplitz.sv",
    "rtl/sess_part_way.sv",
    "rtl/sess_part_hit.sv",
    "rtl/sess_part_queue.sv",
    "rtl/sess_part_stash.sv",
    "rtl/sess_part_engine_path.sv",
    "rtl/sess_part_engine.sv",
    "rtl/sess_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sess_tb",
    "files": [
      "rtl/sess_top_pkg.sv",
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/async_fifo.sv",
      "rtl/sess_top_queue.sv",
      "rtl/sess_top_request.sv",
      "rtl/sess_top_bank.sv",
      "rtl/sess_top_merge.sv",
      "rtl/sess_top_update.sv",
      "rtl/sess_top_slow.sv",
      "rtl/sess_top.sv",
      "tb/sess_tb_pkg.sv",
      "tb/sess_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_slow",
      "+test=single_flow",
      "+test=stash",
      "+test=refusals",
      "+test=credits",
      "+test=mover",
      "+test=status",
      "+test=paths",
      "+test=fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sess_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sess_part.func.sdc",
      "constraints/sess_part.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
