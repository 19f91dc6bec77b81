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
# Input port registers get their own buffers, a few sinks each, this many tree levels above their leaf, so that
# they are clocked before the mean arrival and their inputs need less hold (plan, 1.333 GHz grade, Port
# registers). Gates of input port registers are hung one level up. The clock tree's estimate then sets a branch
# that lands before port_branch_earliest half a level later through a buffer, or takes it back a level where it
# lands a further port_branch_step before, and sets a gate half a level later through a buffer where it lands
# before port_gate_buffered (ps at SS on the estimate, which reads the port branches about as early as the
# routed layout).
set port_branch_levels_up 2
set port_branch_buffer BUFx4_ASAP7_75t_L
set port_branch_sinks 8
set port_gate_levels_up 1
set port_branch_earliest -39.0
set port_branch_step 10.0
set port_gate_buffered -33.0
set port_gate_buffer BUFx2_ASAP7_75t_L
set scan_flop_prefix SDF

# Interfaces of the core clock's ports, first match taken
set port_interfaces {
    axi_ar* axi_ar  axi_r* axi_r  out_ready out_ready  out_* output_stream  ref_in* ref_in  ref_out* ref_out
    scan_* scan  rst_n reset
}

# Windows of the port registers' clock arrival against the mean, in ps, by direction, interface and corner
# An input register must be clocked no later than the mean, so that its input needs less hold at FF, and no
# earlier than the sign-off's bound of 5% of the period (plan, 1.333 GHz grade, Port registers). Outputs take
# the sign-off's bound either way.
set port_windows [dict create]
foreach window_corner {SS TT FF} {
    foreach interface {axi_ar axi_r out_ready output_stream ref_in ref_out scan reset} {
        dict set port_windows "output $interface $window_corner" {-37.5 37.5}
        dict set port_windows "input $interface $window_corner" {-37.5 37.5}
    }
    foreach interface {axi_ar axi_r out_ready ref_in} {
        dict set port_windows "input $interface $window_corner" {-37.5 0.0}
    }
}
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
