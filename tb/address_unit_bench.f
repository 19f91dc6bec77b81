tb/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/request_queue.sv
tb/address_unit_tb.sv
