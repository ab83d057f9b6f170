rtl/mfa_clock_gate.sv
rtl/mfa_gated_register.sv
rtl/mfa_fifo.sv
rtl/mfa_skid.sv
rtl/mfa_sram.sv
rtl/mfa_frame_packer.sv
rtl/mfa_bitmap_update.sv
rtl/mfa_residue_splitter.sv
rtl/mfa_refcount_engine.sv
rtl/mfa_output_fifo.sv
rtl/mfa_handoff.sv
rtl/mfa_slice.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/AO221x1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_256x34.sv
tests/unit/slice_tb.sv
