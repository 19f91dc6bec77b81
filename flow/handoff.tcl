# Hand-off views of one corner

set corners $::env(CORNER)
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# Extract the final wires
# The kit has a single extraction rules file, so the SPEF of every corner comes from the same rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/parnaiba_erc_$corner.spef
read_spef $handoff_dir/parnaiba_erc_$corner.spef
read_sdc $::env(SDC_FILE)

# Write the timing model
write_timing_model -library_name parnaiba_erc_$corner $handoff_dir/parnaiba_erc_$corner.lib

# Write the netlists and the abstract once
# The physical netlist keeps the taps, fillers and decaps and the supply connections. The abstract blocks every
# layer in use over the whole die, M9 too, so the make target takes that obstruction off the supply pins.
if {$corner eq "SS"} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff_dir/parnaiba_erc.v
    write_verilog -include_pwr_gnd $handoff_dir/parnaiba_erc_physical.v
    write_abstract_lef -bloat_occupied_layers $handoff_dir/parnaiba_erc.lef
}
