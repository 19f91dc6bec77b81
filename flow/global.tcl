# Global placement

source $::env(FLOW_ROOT)/flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fence the reference bus stages
# The first stage stands in a column along the west edge of the core and the second along the east edge, so
# that each port path is short and the bus crosses the field once, between the stages.
set core_box [$block getCoreArea]
set column_cells [dict create west {} east {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![in_units $name ref_pipeline]} {
        continue
    }
    if {[string match *stage_west* $name]} {
        dict lappend column_cells west $inst
    } elseif {[string match *stage_east* $name]} {
        dict lappend column_cells east $inst
    }
}
dict for {side cells} $column_cells {
    if {![llength $cells]} {
        puts "global: no reference bus stage found for the $side column"
        continue
    }
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set width [expr {int(ceil($area / ([$core_box dy] * $column_density)))}]
    if {$side eq "west"} {
        set left [$core_box xMin]
    } else {
        set left [expr {[$core_box xMax] - $width}]
    }
    set region [odb::dbRegion_create $block ref_$side]
    odb::dbBox_create $region $left [$core_box yMin] [expr {$left + $width}] [$core_box yMax]
    set group [odb::dbGroup_create $region ref_$side]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "global: %d flops of the %s stage in a column of %.2f um" [llength $cells] $side \
        [expr {$width / double($dbu)}]]
}

# Buffer every port
# Each port that switches must be driven or loaded by a cell of its own at sign-off.
buffer_ports

# Buffer the scan controls
# buffer_ports leaves out ports under case analysis, and both of these switch in shift.
# They are kept, because global placement drops the buffers that it did not make.
foreach port {scan_en scan_mode} {
    set buffer [insert_buffer -net $port -buffer_cell $port_buffer_master -buffer_name ${port}_port_buffer \
        -net_name ${port}_buffered]
    set_dont_touch $buffer
}

global_placement -timing_driven -density $placement_density

source $::env(FLOW_ROOT)/flow/scan_stitch.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl

# Save the placement
write_db $flow_dir/3_1_global.odb
write_def $flow_dir/3_1_global.def
write_verilog $flow_dir/3_1_global.v
