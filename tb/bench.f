tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/axi_read_fabric.sv
tb/reference_bus_checker.sv
tb/parnaiba_erc_tb.sv
