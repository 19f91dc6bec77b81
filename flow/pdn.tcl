# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The mesh runs up to M9, whose straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Put M5 straps of both supplies over every pair channel's rows
# The channel rows are 4.75 um wide and the straps 5.4 um apart, so the offset is taken, in steps of two M5
# tracks from release 3.0's 0.300 um, where both straps of a pitch stand over the rows of each channel with the
# most room at the ends.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set core_left_um [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channels {}
set ram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        set box [$inst getBBox]
        lappend ram_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set ram_boxes [lsort -real -index 0 $ram_boxes]
foreach {west east} $ram_boxes {
    lappend channels [list [expr {[lindex $west 1] + $macro_halo}] [expr {[lindex $east 0] - $macro_halo}]]
}
set best_offset ""
set best_room -1
for {set step 0} {$step < 57} {incr step} {
    set offset [expr {0.300 + 0.096 * $step}]
    set room 1e9
    foreach channel $channels {
        lassign $channel left right
        set inside -1
        set first [expr {int(ceil(($left - $core_left_um - $offset) / $m5_pitch))}]
        for {set n $first} {$core_left_um + $offset + $n * $m5_pitch < $right} {incr n} {
            set strap [expr {$core_left_um + $offset + $n * $m5_pitch}]
            set end [expr {$strap + 2 * $m5_width + $m5_spacing}]
            if {$strap >= $left && $end <= $right} {
                set inside [expr {max($inside, min($strap - $left, $right - $end))}]
            }
        }
        set room [expr {min($room, $inside)}]
    }
    if {$room > $best_room} {
        set best_room $room
        set best_offset $offset
    }
}
if {$best_room <= 0} {
    error "pdn: no M5 offset puts both supplies over every pair channel"
}
puts [format "pdn: M5 straps at offset %.3f um, both supplies over each of %d channels with %.2f um to spare" \
    $best_offset [llength $channels] $best_room]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $best_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default vias between these straps break the kit's cut spacing, so they get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAM supply pins
# The core's M5 straps run over the SRAMs, which block only M1 to M4, and drop onto their M4 pins.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells $ram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ram -layers {M4 M5}

pdngen
