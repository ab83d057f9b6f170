{
  "top": "mfa_slice",
  "files": [
    "rtl/mfa_sync.sv",
    "rtl/mfa_scan_bypass.sv",
    "rtl/mfa_reset_sync.sv",
    "rtl/mfa_clock_gate.sv",
    "rtl/mfa_fifo.sv",
    "rtl/mfa_skid.sv",
    "rtl/mfa_gated_register.sv",
    "rtl/mfa_sram.sv",
    "rtl/mfa_bitmap_update.sv",
    "rtl/mfa_frame_packer.sv",
    "rtl/mfa_residue_splitter.sv",
    "rtl/mfa_refcount_engine.sv",
    "rtl/mfa_output_fifo.sv",
    "rtl/mfa_handoff.sv",
    "rtl/mfa_slice.sv"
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
    "sync": true
  },
  "bench": {
    "top": "mfa_tb",
    "files": [
      "rtl/mfa_queue_hash.sv",
      "rtl/mfa_staging_buffer.sv",
      "rtl/mfa_dispatcher.sv",
      "rtl/mfa_elig_broadcast.sv",
      "rtl/mfa_copy_allocator.sv",
      "rtl/mfa_pair_merge.sv",
      "rtl/mfa_copy_merge.sv",
      "rtl/mfa_frame_merge.sv",
      "rtl/mfa_free_merge.sv",
      "rtl/mfa_output_merge.sv",
      "rtl/mfa_bist_controller.sv",
      "rtl/mfa_apb_slave.sv",
      "rtl/mfa_registers.sv",
      "rtl/mfa_column_control.sv",
      "rtl/mfa_top.sv",
      "tb/mfa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=records",
      "+test=sweep_interval1",
      "+test=sweep_drain",
      "+test=sweep_interval2",
      "+test=bist_start_sweep"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mfa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfa_slice_g1000/setup.tcl",
    "sdc": [
      "constraints/mfa_slice_g1000.func.sdc"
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
