# Hand-off views of one corner

set corners $::env(CORNER)
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)

# Time the final wires
read_spef $flow_dir/6_final.spef
read_sdc $::env(SDC_FILE)

# Write the model and the abstract
write_timing_model -library_name parnaiba_erc_$::env(CORNER) $handoff_dir/parnaiba_erc_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/parnaiba_erc.lef
}
