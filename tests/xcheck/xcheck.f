tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/AO221x1_ASAP7_75t_R.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_256x34.sv
tests/xcheck/xcheck_tb.sv
