{
  "top": "mfa_top",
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
    "rtl/mfa_slice.sv",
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
    "rtl/mfa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mfa_tb",
    "files": [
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
      "+test=elig",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_slice5.u_state +sram_word_fault=u_residue +sram_word_fault_address=214 +sram_word_fault_bit=37 +expect_fail=11311111",
      "+test=resets",
      "+test=collisions",
      "+test=cases",
      "+test=stress",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfa_model.py",
  "macros": [
    "mfa_slice",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfa_top_r14/setup.tcl",
    "sdc": [
      "constraints/mfa_top.func.sdc"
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
