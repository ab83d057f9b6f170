rtl/mfa_clock_gate.sv
rtl/mfa_sram.sv
rtl/mfa_bist_controller.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/AO221x1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_256x34.sv
tests/unit/bist_tb.sv
