rtl/mfa_sync.sv
rtl/mfa_reset_sync.sv
rtl/mfa_apb_slave.sv
rtl/mfa_registers.sv
tests/unit/apb_tb.sv
