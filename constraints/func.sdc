# Functional mode constraints

# Clocks
create_clock -name core_clk -period 750 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls off
# Both are test inputs that the SoC holds low in functional mode, so the scan muxes and the reset bypass are
# timed only in shift.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its own delays get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Reference bus
set_input_delay {*}$core_edge -min 0 [get_ports ref_in*]
set_input_delay {*}$core_edge -max 400 [get_ports ref_in*]
set_output_delay {*}$core_edge -min 0 [get_ports ref_out*]
set_output_delay {*}$core_edge -max 400 [get_ports ref_out*]

# AXI read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_input_delay {*}$core_edge -max 480 $axi_inputs
set_output_delay {*}$core_edge -min 0 $axi_outputs
set_output_delay {*}$core_edge -max 480 $axi_outputs

# Output stream
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
set_input_delay {*}$core_edge -max 355 [get_ports out_ready]
set_output_delay {*}$core_edge -min 0 [get_ports {out_valid out_data*}]
set_output_delay {*}$core_edge -max 355 [get_ports {out_valid out_data*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs

# Scan ports
# The chains idle in this mode, but every port keeps a budget. They take the output stream's, because they
# share the south edge with it, and chain 16 runs on the APB clock.
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_input_delay {*}$core_edge -max 355 $core_scan_in
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$core_edge -max 355 $core_scan_out
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[16]}]

# Resets
# rst_n counts from the clock's edge at the port, not from the mean arrival, because its path through the
# axi_arvalid gate reaches no register and its bound below runs from the pin.
set_input_delay -clock core_clk -min 0 [get_ports rst_n]
set_input_delay -clock core_clk -max 0 [get_ports rst_n]
set_input_delay {*}$apb_edge -min 0 [get_ports apb_presetn]
set_input_delay {*}$apb_edge -max 0 [get_ports apb_presetn]

# Both resets are asynchronous at the port and enter a two-flop synchronizer, so the wire to its first flop is
# bounded by one period of the clock it serves, and no path from a reset has a hold check. rst_n also gates
# axi_arvalid, so that the port is low during reset. The same bound holds that path with the fabric's 480 ps
# output budget, so that a fall of rst_n reaches the fabric within one core period.
set_max_delay 750 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# APB to core crossing
# The request passes a two-flop synchronizer and the address and data are held until the acknowledge, so the
# bound only keeps these wires within one core period. No hold applies across asynchronous clocks.
set_max_delay 750 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB crossing
# The acknowledge passes a two-flop synchronizer and the read data is held until the APB side has taken it,
# so the same bound applies in this direction.
set_max_delay 750 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
