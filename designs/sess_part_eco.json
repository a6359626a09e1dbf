{
  "top": "sess_part",
  "files": [
    "build/eco/tree/rtl/sess_pkg.sv",
    "build/eco/tree/rtl/clock_gate.sv",
    "build/eco/tree/rtl/sram_256x64.sv",
    "build/eco/tree/rtl/sess_toeplitz.sv",
    "build/eco/tree/rtl/sess_part_way.sv",
    "build/eco/tree/rtl/sess_part_hit.sv",
    "build/eco/tree/rtl/sess_part_queue.sv",
    "build/eco/tree/rtl/sess_part_stash.sv",
    "build/eco/tree/rtl/sess_part_engine_path.sv",
    "build/eco/tree/rtl/sess_part_engine.sv",
    "build/eco/tree/rtl/sess_part.sv"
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
      "build/eco/tree/rtl/sess_top_pkg.sv",
      "build/eco/tree/rtl/sync_bit.sv",
      "build/eco/tree/rtl/reset_sync.sv",
      "build/eco/tree/rtl/async_fifo.sv",
      "build/eco/tree/rtl/sess_top_queue.sv",
      "build/eco/tree/rtl/sess_top_request.sv",
      "build/eco/tree/rtl/sess_top_bank.sv",
      "build/eco/tree/rtl/sess_top_merge.sv",
      "build/eco/tree/rtl/sess_top_update.sv",
      "build/eco/tree/rtl/sess_top_slow.sv",
      "build/eco/tree/rtl/sess_top.sv",
      "build/eco/tree/tb/sess_tb_pkg.sv",
      "build/eco/tree/tb/sess_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": {
      "test=workload": "+test=workload +cases=build/eco/tree/tests/cases",
      "test=latency": "+test=latency +cases=build/eco/tree/tests/cases",
      "test=reset_core": "+test=reset_core +cases=build/eco/tree/tests/cases",
      "test=reset_slow": "+test=reset_slow +cases=build/eco/tree/tests/cases",
      "test=single_flow": "+test=single_flow +cases=build/eco/tree/tests/cases",
      "test=stash": "+test=stash +cases=build/eco/tree/tests/cases",
      "test=refusals": "+test=refusals +cases=build/eco/tree/tests/cases",
      "test=credits": "+test=credits +cases=build/eco/tree/tests/cases",
      "test=mover": "+test=mover +cases=build/eco/tree/tests/cases",
      "test=status": "+test=status +cases=build/eco/tree/tests/cases",
      "test=paths": "+test=paths +cases=build/eco/tree/tests/cases",
      "test=fill": "+test=fill +cases=build/eco/tree/tests/cases"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/sess_model.py",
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
