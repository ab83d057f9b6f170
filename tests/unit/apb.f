rtl/mfa_sync.sv
rtl/mfa_scan_bypass.sv
rtl/mfa_reset_sync.sv
rtl/mfa_apb_slave.sv
rtl/mfa_registers.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tests/unit/apb_tb.sv
