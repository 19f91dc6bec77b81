# Scan shift mode constraints

# Clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls
# Shift enables every scan mux and clock gate, and scan_mode lets the port resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Core clock ports
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chains $chain
}
set core_inputs [get_ports [concat ref_in* axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast \
    out_ready rst_n [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat ref_out* axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* \
    axi_arburst* axi_rready out_valid out_data* [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$core_edge -max 4000 $core_outputs

# APB clock ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_presetn scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs

# Both resets are asynchronous at the port. With scan_mode high they bypass their synchronizers, so their
# paths keep a bound of one period and get no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# APB to core crossing
# The two domains stay asynchronous in shift, so the handshake wires keep a bound of one period and no hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB crossing
# The acknowledge and the held read data cross under the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
