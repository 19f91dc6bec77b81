tb/reset_port_tb.sv
