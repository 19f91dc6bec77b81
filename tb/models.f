tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
