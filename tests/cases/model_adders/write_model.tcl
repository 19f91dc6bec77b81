# Timing model of the adder paths

set case_dir $::env(CASE_DIR)
source $case_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design adders
read_sdc $case_dir/adders.sdc
write_timing_model -library_name adders_SS $::env(MODEL)
