{
  "top": "carmine_btb",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/btb_clock_gate.sv",
    "rtl/btb_sync.sv",
    "rtl/btb_reset_sync.sv",
    "rtl/btb_ring_node.sv",
    "rtl/btb_config_sync.sv",
    "rtl/btb_control.sv",
    "rtl/btb_walker.sv",
    "rtl/btb_l0.sv",
    "rtl/btb_wb_forward.sv",
    "rtl/btb_wb_row_check.sv",
    "rtl/btb_wb_row_builder.sv",
    "rtl/btb_wb_read_pick.sv",
    "rtl/btb_write_buffer.sv",
    "rtl/btb_request_queue.sv",
    "rtl/btb_conflict_unit.sv",
    "rtl/btb_bank_sram.sv",
    "rtl/btb_bank_group.sv",
    "rtl/btb_crossbar.sv",
    "rtl/btb_compare.sv",
    "rtl/btb_response.sv",
    "rtl/carmine_btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.071,
      "target_ns": 1.071
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "carmine_btb_tb",
    "files": [
      "model/btb_ref_model.sv",
      "tb/btb_tb_pkg.sv",
      "tb/carmine_btb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflicts +seed=1",
      "+test=forward +seed=1",
      "+test=backpressure +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=config +seed=1",
      "+test=l0 +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=context +seed=1",
      "+test=walker +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/btb_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/func_final.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
