# Synthesis of parnaiba_erc

# Read the output folder, the constraints and the RTL files from the command line
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# Read the slow corner in three threshold flavours
# The SRAM view comes last, because the first library sets the time unit.
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib

# Bar cells without a scan twin and the platform's weak sizes
# DFFHQx4 and DFFLQx4 have a Q output that no scan flop offers, and the scan flops are put in by the flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# Keep registers as written
# Every register of the RTL must reach the netlist under its own name and polarity, so that the scan chains
# and the equivalence check find it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -sv -top parnaiba_erc {*}$rtl_files
link_design parnaiba_erc
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/parnaiba_erc.v
write_register_record -flat $out_dir/registers.tsv

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5
