tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/fakeram_256x128_volatile.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/tile_cache.sv
rtl/request_queue.sv
tb/tile_cache_tb.sv
