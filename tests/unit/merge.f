rtl/mfa_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/mfa_fifo.sv
rtl/mfa_skid.sv
rtl/mfa_pair_merge.sv
rtl/mfa_copy_allocator.sv
rtl/mfa_copy_merge.sv
rtl/mfa_frame_merge.sv
rtl/mfa_free_merge.sv
rtl/mfa_output_merge.sv
tests/unit/merge_tb.sv
