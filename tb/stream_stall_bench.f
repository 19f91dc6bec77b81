tb/axi_read_fabric.sv
tb/reference_bus_checker.sv
tb/fill_slot_checker.sv
tb/stream_stall_tb.sv
