# Floorplan with a moved macro and an open supply

read_db $::env(FLOW_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# Move one SRAM onto its neighbour
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend rams $inst
    }
}
set first [lindex $rams 0]
set second [lindex $rams 1]
$second setPlacementStatus PLACED
$second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
$second setPlacementStatus FIRM

# Cut the vias that feed the supply pins of another SRAM
set third [lindex $rams 2]
set ram_box [$third getBBox]
set cut 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMin] >= [$ram_box xMin] && [$box xMax] <= [$ram_box xMax]
            && [$box yMin] >= [$ram_box yMin] && [$box yMax] <= [$ram_box yMax]} {
            odb::dbSBox_destroy $box
            incr cut
        }
    }
}
puts "broken: $cut vias cut over [$third getName]"
write_db $::env(FLOW_DIR)/2_floorplan_broken.odb
