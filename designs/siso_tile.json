{
  "top": "siso_tile",
  "files": [
    "rtl/siso_pkg.sv",
    "rtl/siso_acs.sv",
    "rtl/siso_bmu.sv",
    "rtl/siso_clock_gate.sv",
    "rtl/siso_extrinsic.sv",
    "rtl/siso_llr_reverse.sv",
    "rtl/siso_tile.sv",
    "rtl/siso_tile_control.sv",
    "rtl/siso_window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "siso_tb",
    "files": [
      "rtl/siso_pkg.sv",
      "rtl/siso_ahb_regs.sv",
      "rtl/siso_apriori_feeder.sv",
      "rtl/siso_boundary.sv",
      "rtl/siso_core_reset.sv",
      "rtl/siso_fifo.sv",
      "rtl/siso_output.sv",
      "rtl/siso_reset_sync.sv",
      "rtl/siso_sample_feeder.sv",
      "rtl/siso_sequencer.sv",
      "rtl/siso_sram_256x64.sv",
      "rtl/siso_sram_64x256.sv",
      "rtl/siso_stall_chain.sv",
      "rtl/siso_stall_monitor.sv",
      "rtl/siso_status_crossing.sv",
      "rtl/siso_step_memory.sv",
      "rtl/siso_step_stream.sv",
      "rtl/siso_sync.sv",
      "rtl/siso_table_crossing.sv",
      "rtl/siso_top.sv",
      "tb/tb_ahb_manager.sv",
      "tb/siso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=stall",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=single",
      "+test=seam",
      "+test=extremes",
      "+test=commit",
      "+test=apr_slot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/siso_model.py",
  "platform": "asap7",
  "macros": [],
  "flow": {
    "config": "flow/siso_tile/settings.tcl",
    "sdc": [
      "constraints/siso_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
