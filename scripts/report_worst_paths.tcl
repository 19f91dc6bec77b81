# Worst paths of the judged layout in the functional mode

set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the block with its cells and the sign-off's wires
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $::env(NETLIST)
link_design parnaiba_erc
read_spef $::env(SPEF_FILE)

# Read the constraints that the sign-off applied at this corner
# They were written out in ns, and the report keeps the sign-off's units.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Report the worst path to each of the worst endpoints
set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 4 > $::env(REPORT)
report_worst_slack -$delay -digits 4
