# Pin placement

# Place every signal pin from the table
# The grade takes release 1.1's place in the SoC floorplan, so each pin keeps release 1.1's layer, shape and
# position. The table is generated from that layout (make pin-table).
set tech [[ord::get_db] getTech]
set die_box [$block getDieArea]
set table [open $::env(FLOW_ROOT)/flow/pins.tsv]
set placed [dict create west 0 east 0 north 0 south 0]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign [split $line \t] name layer_name left bottom right top status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "pins: STOP the table names $name, which the netlist does not have"
        exit 1
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $left $bottom $right $top
    # The database calls the DEF's FIXED status LOCKED
    $bpin setPlacementStatus [string map {FIXED LOCKED} $status]

    # Check the edge of each interface
    if {$left == [$die_box xMin]} {
        set edge west
    } elseif {$right == [$die_box xMax]} {
        set edge east
    } elseif {$top == [$die_box yMax]} {
        set edge north
    } elseif {$bottom == [$die_box yMin]} {
        set edge south
    } else {
        puts "pins: STOP $name is on no edge of the die"
        exit 1
    }
    switch -glob -- $name {
        ref_in* { set wanted west }
        ref_out* { set wanted east }
        axi_* { set wanted north }
        default { set wanted south }
    }
    if {$edge ne $wanted} {
        puts "pins: STOP $name is on the $edge edge, not the $wanted"
        exit 1
    }
    dict incr placed $edge
}
close $table

# Stop on a port that the table leaves out
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        puts "pins: STOP port [$bterm getName] has no pin in the table"
        exit 1
    }
}
puts "pins: [dict get $placed west] west, [dict get $placed east] east, [dict get $placed north] north,\
    [dict get $placed south] south, from the table"
