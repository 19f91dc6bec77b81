# Flow settings

# Floorplan
# The compact outline is 85% of release 2.2's at the same 1.8:1 shape, in whole rows and sites. The plan
# derives it.
set die_width 253.476
set die_height 140.940
set core_width 249.156
set core_height 136.620
set core_margin 2.16
set target_utilization 0.634
set aspect_ratio 1.8
set macro_halo 2.0
set hold_buffers_per_input 5
set channel_density 0.5
set west_band_share 0.6
set ram_master fakeram_256x128
set ram_macros 8
set ram_gate_cell ICGx4_ASAP7_75t_L
# Each SRAM's clock gate is driven from this many tree levels above the branch of its bank-side registers,
# through the buffer below, about half a level. With one level the 256 x 128 macros were clocked 3 ps before
# their input registers on average at FF and their inputs took 1,668 hold cells; with two, and no buffer, one
# macro came 79 ps early at SS, beyond the clock tree check's 60 ps; with the buffer they come 10 to 50 ps
# early at SS and took 1,055 (run 046).
set ram_gate_levels_up 2
set ram_gate_buffer BUFx4_ASAP7_75t_L
set hold_buffer_master BUFx2_ASAP7_75t_R
set scan_flop_master SDFHx1_ASAP7_75t_R

# Layers
# Signals stay on M2 to M7, and M8 and M9 carry only the grid. M1 holds the cells' pins and rails, and a
# router wire on it over a cell's V0 broke the kit's rule V0.M1.AUX.3.
set signal_layers M2-M7
set supply_pin_layer M9

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set bus_layer M6

# Placement
set placement_density 0.68
set port_buffer_master BUFx2_ASAP7_75t_R
set column_density 0.4

# Scan
set core_chain_count 16
set apb_chain_count 1
set scan_buffer_master BUFx2_ASAP7_75t_R

# Leaves whose clock arrives within this window of the latest are chained nearest first, in ps
set scan_order_window 5

# Routed timing repair
# Hold ends under this slack on the extracted wires are repaired once more after routing, in ps. Sign-off
# read hold at FF 3 ps above the flow's extraction on the same layout, and the SoC reads a block's hold a
# few picoseconds below the block alone.
set routed_hold_margin 12

# Ends under this setup slack on the extracted wires lose hold delay cells that hold does not need, in ps
set trim_setup_bar 40

# Spare cells
# Groups for a later metal-only change, by module where the 800 ps placement left its tightest paths and in
# the control units. Each group holds twelve gates and a scan flop, with its inputs on tie cells.
set spare_groups {
    address_unit 8
    bicubic_filter 7
    fill_engine 6
    cordic_vectoring 6
    tile_cache 4
    magnitude_scale 2
    output_packer 2
    request_queue 2
    ray_generator 2
    config_regs 1
}
set spare_masters {
    INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L
    OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_cells_per_tie 5
