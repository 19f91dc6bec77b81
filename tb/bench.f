tb/axi_read_fabric.sv
tb/reference_bus_checker.sv
tb/fill_slot_checker.sv
tb/issue_pause_checker.sv
tb/parnaiba_erc_tb.sv
