# Pin placement

# Gather the ports by edge
set west_pins {}
set east_pins {}
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        ref_in* { lappend west_pins $name }
        ref_out* { lappend east_pins $name }
        axi_* { lappend north_pins $name }
        default { lappend south_pins $name }
    }
}
puts "pins: [llength $west_pins] west, [llength $east_pins] east, [llength $north_pins] north,\
    [llength $south_pins] south"

# Spread the reference bus over the west and east edges
# The bits stand in order at an even pitch over the core height, on the layer on which the bus crosses the
# field, and each output faces its input.
set core_box [$block getCoreArea]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set bus_width [llength $west_pins]
set bus_pitch [expr {[$core_box dy] / double($dbu) / $bus_width}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
    set y [expr {[$core_box yMin] / double($dbu) + ($bit + 0.5) * $bus_pitch}]
    place_pin -pin_name "ref_in\[$bit\]" -layer $bus_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "ref_out\[$bit\]" -layer $bus_layer -location [list $die_right $y] -force_to_die_boundary
}
puts [format "pins: reference bus on %s at a pitch of %.3f um" $bus_layer $bus_pitch]

set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
