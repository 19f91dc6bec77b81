# SRAM read cycle on the final layout

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

# Time the extracted wires
read_spef $flow_dir/6_final.spef
read_sdc $::env(SDC_FILE)

# Report each SRAM's read cycle at the slow corner
set ram_cells [get_cells -hierarchical -filter "ref_name == $ram_master"]
if {[llength $ram_cells] != $ram_macros} {
    error "sram_read: found [llength $ram_cells] SRAMs, expected $ram_macros"
}
set worst 1.0
foreach ram $ram_cells {
    set clock_pin [get_pins -of_objects $ram -filter "name == clk"]
    set paths [find_timing_paths -from $clock_pin -path_delay max -corner SS -group_path_count 1]
    if {[llength $paths] == 0} {
        error "sram_read: no timed path from [get_full_name $clock_pin]"
    }
    set slack [[lindex $paths 0] slack]
    set worst [expr {min($worst, $slack)}]
    puts [format "sram_read: %s %.1f ps to %s" [get_full_name $ram] [expr {$slack * 1e12}] \
        [get_full_name [[lindex $paths 0] endpoint]]]
}
puts [format "sram_read: worst %.1f ps at SS" [expr {$worst * 1e12}]]
report_checks -from [get_pins -of_objects $ram_cells -filter "name == clk"] -path_delay max -corner SS \
    -fields {slew cap fanout} -digits 1 > $flow_dir/6_final_sram_read.rpt

# Fail on a read cycle that misses
if {$worst < 0} {
    puts [format "sram_read: FAIL the worst SRAM read cycle misses by %.1f ps" [expr {-$worst * 1e12}]]
    exit 1
}
puts "sram_read: passed"
