# Floorplan

source $::env(FLOW_ROOT)/flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
# Every flop that the scan swap will replace is counted at the area of its scan twin.
set ram_area 0.0
set cell_area 0.0
set ram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer [$inst getName]]} {
        set twin_master [$db findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
    if {[$master getName] eq $ram_master} {
        set ram_area [expr {$ram_area + $area}]
        incr ram_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check that the netlist fits the frozen core
# The SRAMs and their halos are taken out of the core, and the cells must fit the rest at the placement
# density. A netlist that does not fit stops here, because the outline is fixed at RTL freeze.
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set ram_master_object [$db findMaster $ram_master]
set ram_width [expr {[$ram_master_object getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master_object getHeight] / double($dbu)}]
set ram_keepout [expr {$ram_count * ($ram_width + 2 * $macro_halo) * ($ram_height + 2 * $macro_halo)}]
set free_area [expr {$core_width * $core_height - $ram_keepout}]
set needed_area [expr {$cell_area / $placement_density}]
puts [format "floorplan: cells %.1f um2, %d SRAMs %.1f um2, utilization %.1f%% of the frozen core" $cell_area \
    $ram_count $ram_area [expr {100 * ($cell_area + $ram_area) / ($core_width * $core_height)}]]
puts [format "floorplan: cells need %.1f um2 at %.0f%% density, the core leaves %.1f um2 beside the SRAMs" \
    $needed_area [expr {100 * $placement_density}] $free_area]
if {$needed_area > $free_area} {
    puts [format "floorplan: the netlist does not fit the frozen outline of %.3f x %.3f um; the outline is fixed at RTL freeze, so the netlist must shrink" \
        $die_width $die_height]
    exit 1
}

# Lay the frozen outline
# The core must be whole rows of whole sites, with the margin on every side.
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6
    || abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
    puts "floorplan: the outline settings are not whole rows and sites inside the margin"
    exit 1
}
puts [format "floorplan: %d rows of %d sites, die %.3f x %.3f um" [expr {round($rows)}] [expr {round($sites)}] \
    $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

source $::env(FLOW_ROOT)/flow/macros.tcl

# Insert taps and cut the rows around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_ROOT)/flow/pins.tcl
source $::env(FLOW_ROOT)/flow/pdn.tcl
source $::env(FLOW_ROOT)/flow/scan_swap.tcl

# Save the floorplan
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
