tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/tile_cache.sv
tb/tile_cache_tb.sv
