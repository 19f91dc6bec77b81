# Hand-off views of one corner

set corners $::env(CORNER)
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# Read the sign-off parasitics
# The model is timed on the wires that the sign-off command extracted, which the hand-off passes on, so that
# the views time the ports as the sign-off did.
read_spef $handoff_dir/parnaiba_erc_$corner.spef
read_sdc $::env(SDC_FILE)

# Write the timing model
write_timing_model -library_name parnaiba_erc_$corner $handoff_dir/parnaiba_erc_$corner.lib

# Write the netlists and the abstract once
# The physical netlist keeps the taps, fillers and decaps and the supply connections. The abstract blocks every
# layer in use over the whole die, M9 too, so it is written into the flow folder and the make target hands off
# a copy without the obstruction over the supply pins.
if {$corner eq "SS"} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff_dir/parnaiba_erc.v
    write_verilog -include_pwr_gnd $handoff_dir/parnaiba_erc_physical.v
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
