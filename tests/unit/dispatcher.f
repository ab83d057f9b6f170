rtl/mfa_clock_gate.sv
rtl/mfa_queue_hash.sv
rtl/mfa_staging_buffer.sv
rtl/mfa_dispatcher.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/dispatcher_tb.sv
