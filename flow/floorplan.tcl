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

# Size the core from the area at the target utilization
# The outline, core plus margins, keeps the aspect ratio, so the core height h solves
# aspect * h^2 + 2 * (aspect - 1) * margin * h = core area.
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $ram_area) / $target_utilization}]
set linear [expr {2 * ($aspect_ratio - 1) * $core_margin}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set rows [expr {int(round($core_height / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set sites [expr {int(round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width))}]
puts [format "floorplan: cells %.1f um2, %d SRAMs %.1f um2, core %.1f um2 at %.0f%%" $cell_area $ram_count \
    $ram_area $core_area [expr {100 * $target_utilization}]]
puts [format "floorplan: %d rows of %d sites, die %.3f x %.3f um" $rows $sites \
    [expr {$sites * $site_width + 2 * $core_margin}] $die_height]

set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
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
