# Setup and hold slack of each input of the adder paths, in the netlist or in its model

set case_dir $::env(CASE_DIR)
if {$::env(VIEW) eq "netlist"} {
    source $case_dir/libraries.tcl
    read_verilog $::env(NETLIST)
    link_design adders
} else {
    read_liberty $::env(MODEL)
    read_verilog $case_dir/wrapper.v
    link_design adders_wrapper
}
read_sdc $case_dir/adders.sdc

# Print the worst slack from each input
foreach port {d1 d2 d3 d4 d5 d6 d7} {
    set slacks {}
    foreach side {max min} {
        # The report runs in a scope of its own, so the port and side are put into its text.
        with_output_to_variable report "report_checks -from \[get_ports $port\] -path_delay $side -format end -digits 2"
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
            error "no slack from $port ($side)"
        }
        lappend slacks $slack
    }
    puts "slack $::env(VIEW) $port [join $slacks { }]"
}
