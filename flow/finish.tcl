# Final views

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# Extract and time the final wires
# The timer takes extracted wires from a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
read_sdc $::env(SDC_FILE)
report_corners final
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $flow_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $flow_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_final_electrical.rpt
report_clock_skew -digits 1 > $flow_dir/6_final_skew.rpt
report_design_area

# Count the cells
# Fillers, decaps and taps are left out of the count.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr cells
    }
}
puts "final: $cells cells"

# Write the final views
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
write_sdc $flow_dir/6_final.sdc
