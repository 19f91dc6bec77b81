# Clock insertion delay of one mode and corner

set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the block with its cells and wires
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
puts "clock_insertion: $::env(MODE) at $corner, [llength [get_cells *]] instances"

# Read the project's constraints behind the built tree, as the sign-off reads them
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Registers given for the clocks, as CLOCK=PIN separated by semicolons
set references [dict create]
if {[info exists ::env(REFERENCE_PINS)]} {
    foreach entry [split $::env(REFERENCE_PINS) ";"] {
        if {$entry ne ""} {
            set split [string first = $entry]
            dict set references [string range $entry 0 $split-1] [string range $entry $split+1 end]
        }
    }
}

# Write the register that each clock's port budgets count from, with its early and late arrival
# A clock whose first edge is not at 0 would need that edge taken off the arrivals, so it stops the step.
set output [open $::env(OUTPUT) w]
puts $output "clock,register,early,late"
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[lindex [$clock waveform] 0] != 0} {
        error "clock_insertion: $name does not rise at 0"
    }
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "clock_insertion: $name has no built tree"
    }
    set pin [lindex $words $at+1]
    if {[dict exists $references $name]} {
        set nearest [get_full_name $pin]
        set pin [get_pins -quiet [dict get $references $name]]
        if {[llength $pin] != 1} {
            error "clock_insertion: no register pin [dict get $references $name] for $name"
        }
        puts "clock_insertion: $name counts from [get_full_name $pin] (this session's nearest: $nearest)"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $output [format "%s,%s,%.3f,%.3f" $name [get_full_name $pin] $early $late]
    puts [format "clock_insertion: %s %.3f to %.3f at %s" $name $early $late [get_full_name $pin]]
}
close $output
