# Judge a layout at global route, before detailed routing
#
# Reads the global route's database, estimates every wire from its global route by the flow's extraction rules at
# SS, FF and TT, and writes what the later checks need: a DEF and the estimated parasitics of each corner, so that
# the clock tree check and the hold-cell analysis read the layout as they read a routed one. It reports here, on
# the estimated wires:
# - setup and hold at each corner in the functional mode (scan flops, clock gates, derates and uncertainty of the
#   functional constraints), with the start and end of the worst setup path at SS;
# - the read cycle of each SRAM at SS;
# - power at SS, an estimate: each output pin that the activity table names takes its switching and duty from it,
#   and the timer propagates the rest from those.
#
# Inputs: FLOW_INPUT (the global route's database), SDC_FILE, JUDGE_DIR (output folder) and ACTIVITY (a table of
# "set ::so::activity(INSTANCE.PIN) {TRANSITIONS_PER_SECOND DUTY}" lines, as a sign-off run writes for its netlist). The
# script stops with an error when the activity table is missing or names less than 90% of the output pins that drive a net.

set corners {SS FF TT}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl
set out $::env(JUDGE_DIR)
file mkdir $out

# Estimate by the extraction rules
# Without rules the estimate takes the platform's layer values, 0.15 to 0.19 fF/um on M2 to M7, where the rules
# give the tree's routed wires 0.12 to 0.14. On release 4.0's layout that read the clock nets 16% over the flow's
# extraction (21% on the 100 largest) and the tree 28 ps late at SS. The rules must come after setup.tcl, because
# a later set_layer_rc or set_wire_rc ends them.
set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules
puts "judge: wires estimated by the extraction rules [file tail $rules]"

# Estimate the wires from the global routes, and write the layout for the checks that read a DEF
estimate_parasitics -global_routing -spef_file $out/global_route.spef
read_sdc $::env(SDC_FILE)
write_def $out/5_1_global_route.def
set spef_files [lsort [glob -nocomplain $out/global_route*.spef]]
puts "judge: parasitics written to [llength $spef_files] files: [join [lmap f $spef_files {file tail $f}] {, }]"
if {[llength $spef_files] != [llength $corners]} {
    error "judge: expected one estimated parasitics file for each of $corners"
}

# Timing at each corner, and the worst setup path at SS
report_corners judge
set worst_setup [lindex [find_timing_paths -corner SS -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "judge: worst setup at SS %.1f ps, %s to %s" [expr {[$worst_setup slack] * 1e12}] \
    [get_full_name [$worst_setup startpoint]] [get_full_name [$worst_setup endpoint]]]
report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $out/setup_SS.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack -digits 1 > $out/hold_FF.rpt

# Count the hold ends that the repair on extracted wires will take up
set hold_ends [find_timing_paths -corner FF -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $routed_hold_margin]
puts [format "judge: %d hold ends at FF under the routed repair's margin of %s ps" [llength $hold_ends] \
    $routed_hold_margin]

# Read cycle of each SRAM at SS
set ram_cells [get_cells -hierarchical -filter "ref_name == $ram_master"]
if {[llength $ram_cells] != $ram_macros} {
    error "judge: found [llength $ram_cells] SRAMs, expected $ram_macros"
}
set worst_read 1.0
foreach ram $ram_cells {
    set paths [find_timing_paths -from [get_pins -of_objects $ram -filter "name == clk"] -path_delay max -corner SS \
        -group_path_count 1]
    if {[llength $paths] == 0} {
        error "judge: no timed path from [get_full_name $ram]/clk"
    }
    set worst_read [expr {min($worst_read, [[lindex $paths 0] slack])}]
}
puts [format "judge: SRAM read cycle at SS %.1f ps (worst of %d)" [expr {$worst_read * 1e12}] [llength $ram_cells]]

# Power at SS on the activity table
# Each output pin that the table names takes the table's switching, given as transitions a clock period, and its duty.
namespace eval ::so {}
if {![file exists $::env(ACTIVITY)]} {
    error "judge: no activity table at $::env(ACTIVITY)"
}
# Only the table's lines are read, each as a Tcl command; any other line is left alone.
set file [open $::env(ACTIVITY)]
set rows 0
foreach line [split [read $file] \n] {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr rows
    }
}
close $file
if {$rows == 0} {
    error "judge: no activity rows in $::env(ACTIVITY)"
}
set period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
set named 0
set driven 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
    }
    incr driven
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
        continue
    }
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -activity [expr {$density * $period}] -duty $duty
    incr named
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -activity [expr {$density * $period}] -duty $duty
    }
}
set share [expr {$driven ? double($named) / $driven : 0.0}]
puts [format "judge: activity for %d of %d driving pins (%.1f%%)" $named $driven [expr {100.0 * $share}]]
if {$share < 0.9} {
    error "judge: the activity table names too few of the layout's nets"
}
report_power -corner SS > $out/power_SS.rpt
set total ""
set file [open $out/power_SS.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
        set total $sum
    }
}
close $file
if {![string is double -strict $total]} {
    error "judge: no total in the power report"
}
puts [format "judge: power at SS %.2f mW, an estimate on the activity table (SRAMs' fixed term not added)" \
    [expr {$total * 1e3}]]
puts "judge: done"
