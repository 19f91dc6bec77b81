# Clock arrivals at the fast corner

set corners FF
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

# Time the extracted wires
read_spef $::env(SPEF_FILE)

# Find the cell or port that drives a pin's net
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {{} {}}
    }
    set net_name [get_full_name $net]
    if {![dict exists $::drivers $net_name]} {
        set source [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $source] == 1} {
            set cell [$source instance]
            dict set ::drivers $net_name [list $cell [get_full_name $cell] [get_property $cell ref_name]]
        } elseif {[llength [get_ports -quiet -of_objects $net]]} {
            dict set ::drivers $net_name [list {} [get_full_name [lindex [get_ports -of_objects $net] 0]] port]
        } else {
            dict set ::drivers $net_name {{} {} {}}
        }
    }
    return [dict get $::drivers $net_name]
}

# Write one pin's early and late rise arrival with the driver of the cell's clock input
proc write_pin {output pin clock_input} {
    set cell [$pin instance]
    set times {}
    foreach property {arrival_min_rise arrival_max_rise} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend times ""
            incr ::missing
        } else {
            lappend times [format %.2f $value]
        }
    }
    set driver [net_driver $clock_input]
    puts $output [join [list [get_full_name $cell] [get_name $pin] [get_property $cell ref_name] {*}$times \
        {*}[lrange $driver 1 2]] ,]
    return [lindex $driver 0]
}

# Find the clock pins of the flops, clock gates and SRAMs
set clock_pins {}
foreach pattern {DFF* SDF* DHL* DLL* ICG*} {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $pattern"] -filter "name == CLK"] {
        lappend clock_pins $pin
    }
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $ram_master"] -filter "name == clk"] {
    lappend clock_pins $pin
}
puts "clock_arrivals: [llength $clock_pins] clock pins at FF"

# Write the clock pins, then the output of every cell above them up to the root
# Drivers are looked up once a net, since a leaf net carries up to a few dozen pins.
set drivers [dict create]
set missing 0
set output [open $::env(OUTPUT) w]
puts $output "instance,pin,master,early,late,driver,driver_master"
set pending {}
foreach pin $clock_pins {
    lappend pending [write_pin $output $pin $pin]
}
set written [dict create]
while {[llength $pending]} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$cell eq "" || [dict exists $written [get_full_name $cell]]} {
        continue
    }
    dict set written [get_full_name $cell] 1
    set source [get_pins -of_objects $cell -filter "direction == output"]
    if {[string match ICG* [get_property $cell ref_name]]} {
        set clock_input [get_pins -of_objects $cell -filter "name == CLK"]
    } else {
        set clock_input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    lappend pending [write_pin $output $source $clock_input]
}
close $output
puts "clock_arrivals: [dict size $written] clock tree cells, [dict size $drivers] clock nets, $missing arrivals missing"
