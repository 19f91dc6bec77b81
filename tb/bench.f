tb/axi_read_fabric.sv
tb/reference_bus_checker.sv
tb/parnaiba_erc_tb.sv
