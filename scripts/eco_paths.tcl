# Paths through the ECO's cells

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)

# Read the layout and the libraries of the corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_def $::env(DEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set mode [file rootname [file tail $::env(SDC_FILE)]]
puts "eco_paths: $corner corner, $mode mode"

# Read the added cells
set names {}
set cell_list [open $::env(CELL_LIST)]
foreach line [split [read $cell_list] \n] {
    if {[regexp {^added (\S+) } $line -> name]} {
        lappend names $name
    }
}
close $cell_list
# The list escapes the brackets of a register bit, and the timer matches them only with wildcards.
set cells {}
foreach name $names {
    set found [get_cells -quiet [string map [list "\\\[" ? "\\\]" ?] $name]]
    if {[llength $found] == 1} {
        lappend cells $found
    }
}
if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
    puts "eco_paths: FAIL [llength $names] added cells listed, [llength $cells] found in the layout"
    exit 1
}
set pins [get_pins -of_objects $cells -filter "direction == output"]

# Report the worst paths through them
foreach side {max min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 3 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "eco_paths: FAIL no $side path through the added cells"
        exit 1
    }
    foreach path_end $ends {
        puts [format "eco_paths: %s %s %s slack %.1f ps at %s" $corner $mode \
            [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$path_end slack] * 1e12}] \
            [get_full_name [$path_end pin]]]
    }
    report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1
}
