{
  "top": "siso_tile",
  "files": [
    "build/3.0/rtl/siso_pkg.sv",
    "build/3.0/rtl/siso_acs.sv",
    "build/3.0/rtl/siso_bmu.sv",
    "build/3.0/rtl/siso_clock_gate.sv",
    "build/3.0/rtl/siso_extrinsic.sv",
    "build/3.0/rtl/siso_llr_reverse.sv",
    "build/3.0/rtl/siso_tile.sv",
    "build/3.0/rtl/siso_tile_control.sv",
    "build/3.0/rtl/siso_window_buffer.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "siso_tb",
    "files": [
      "build/3.0/rtl/siso_pkg.sv",
      "build/3.0/rtl/siso_ahb_regs.sv",
      "build/3.0/rtl/siso_apriori_feeder.sv",
      "build/3.0/rtl/siso_boundary.sv",
      "build/3.0/rtl/siso_core_reset.sv",
      "build/3.0/rtl/siso_fifo.sv",
      "build/3.0/rtl/siso_output.sv",
      "build/3.0/rtl/siso_reset_sync.sv",
      "build/3.0/rtl/siso_sample_feeder.sv",
      "build/3.0/rtl/siso_sequencer.sv",
      "build/3.0/rtl/siso_sram_256x64.sv",
      "build/3.0/rtl/siso_sram_64x256.sv",
      "build/3.0/rtl/siso_stall_chain.sv",
      "build/3.0/rtl/siso_stall_monitor.sv",
      "build/3.0/rtl/siso_status_crossing.sv",
      "build/3.0/rtl/siso_step_memory.sv",
      "build/3.0/rtl/siso_step_stream.sv",
      "build/3.0/rtl/siso_sync.sv",
      "build/3.0/rtl/siso_table_crossing.sv",
      "build/3.0/rtl/siso_top.sv",
      "build/3.0/tb/tb_ahb_manager.sv",
      "build/3.0/tb/siso_tb.sv"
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
      "+test=saturation",
      "+test=commit",
      "+test=apr_slot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/3.0/model/siso_model.py",
  "platform": "asap7",
  "macros": [],
  "flow": {
    "config": "flow/siso_tile/settings.tcl",
    "sdc": [
      "build/3.0/constraints/siso_tile_func.sdc"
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
