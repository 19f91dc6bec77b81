# Macro placement

# Find the SRAMs
# They are sorted by instance name, so that the banks of row phase q (2q and 2q + 1) form the q-th pair from
# the west.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        lappend rams [list [string map {\\ ""} [$inst getName]] $inst]
    }
}
set rams [lmap entry [lsort -dictionary -index 0 $rams] {lindex $entry 1}]
if {[llength $rams] != $ram_macros} {
    error "macros: found [llength $rams] instances of $ram_master, expected $ram_macros"
}

# Size the pair channel
# Each SRAM input needs a bank-side register and room for its hold buffers, on both sides of the channel.
set ram [$db findMaster $ram_master]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set ram_inputs 0
foreach mterm [$ram getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr ram_inputs
    }
}
set buffer [$db findMaster $hold_buffer_master]
set flop [$db findMaster $scan_flop_master]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set flop_area [expr {[$flop getWidth] * [$flop getHeight] / double($dbu * $dbu)}]
set channel_cells [expr {2 * $ram_inputs * ($hold_buffers_per_input * $buffer_area + $flop_area)}]
set channel_width [expr {$channel_cells / ($ram_height * $channel_density) + 2 * $macro_halo}]
set channel_width [expr {ceil($channel_width / $site_width) * $site_width}]
set pair_gap [expr {ceil(2 * $macro_halo / $site_width) * $site_width}]
puts [format "macros: %d inputs a SRAM, pair channel %.3f um, gap between pairs %.3f um" \
    $ram_inputs $channel_width $pair_gap]

# Lay out the field
# One row of four pairs stands between a wider west band for the ray generator and CORDICs and an east band
# for the address unit and queue, with equal bands north and south on the row grid.
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_width [expr {[$core_box dx] / double($dbu)}]
set core_height [expr {[$core_box dy] / double($dbu)}]
set field_width [expr {4 * (2 * $ram_width + $channel_width) + 3 * $pair_gap}]
set spare_height [expr {$core_height - $ram_height}]
if {$field_width > $core_width || $spare_height < 2 * 2 * $macro_halo} {
    error "macros: the field of [format %.1f $field_width] um does not fit the core"
}
set west_band [expr {$west_band_share * ($core_width - $field_width)}]
set field_left [expr {$core_left + floor($west_band / $site_width) * $site_width}]
set row_bottom [expr {$core_bottom + floor($spare_height / 2 / $row_height) * $row_height}]
puts [format "macros: field %.1f x %.1f um at x %.3f, south band %.2f um, north band %.2f um" $field_width \
    $ram_height $field_left [expr {$row_bottom - $core_bottom}] \
    [expr {$core_bottom + $core_height - $row_bottom - $ram_height}]]

# Place the pairs face to face
# The west SRAM of a pair is mirrored, so that its pins on the long west edge face the pair channel. Neither
# is flipped north-south, so the read data at the foot of that edge face the filter inputs in the south band.
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$field_left + $pair * (2 * $ram_width + $channel_width + $pair_gap)}]
    set west [lindex $rams [expr {2 * $pair}]]
    set east [lindex $rams [expr {2 * $pair + 1}]]
    place_macro -macro_name [$west getName] -location [list $x $row_bottom] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + $ram_width + $channel_width}] $row_bottom] \
        -orientation R0
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
}
