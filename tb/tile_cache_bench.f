-f tb/models.f
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/tile_cache.sv
rtl/request_queue.sv
tb/tile_cache_tb.sv
