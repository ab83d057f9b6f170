rtl/mfa_clock_gate.sv
rtl/mfa_fifo.sv
rtl/mfa_skid.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/common_tb.sv
