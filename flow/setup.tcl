# Design setup

source $::env(FLOW_ROOT)/flow/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# Read the technology and the cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Read the corners
# Stages up to placement time the slow corner alone. From the clock tree on, a stage sets corners to
# SS and FF before it sources this file, so that repair sees setup and hold at both. The SRAM has one view.
if {![info exists corners]} {
    set corners SS
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            # The FF corner has a second, later RVT view of the simple cells. The first, of the same release as the
            # other groups, is taken.
            read_liberty {*}$corner_option \
                [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty {*}$corner_option [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
    }
    read_liberty {*}$corner_option $lib_dir/fakeram_256x128.lib
}

# Load the design
# A stage starts from the database of the stage before it, or from the netlist at the floorplan.
if {$::env(FLOW_INPUT) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design parnaiba_erc
} else {
    read_db $::env(FLOW_INPUT)
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Read the constraints and keep their messages for the checks
# A stage behind the clock tree sets clock_tree_built first, so that the clocks are propagated and the port
# budgets count from the mean arrival. It reads them again once the wires are estimated.
with_output_to_variable sdc_messages {
    read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_messages

# Set the wire values
# The platform's clock wire value, 51 ohm/um, is no layer's. The tree is routed mostly on M5, which has 19.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar the cells that synthesis may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Repair hold with the kit's delay cells
# The weak cells stay barred for logic. At FF the kit's HB4xp67 delays about three times as long as a BUFx2
# for 1.4 times its area, so hold repair may take the HB delay cells.
proc repair_hold {margin} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin $margin
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

# Find the scan twin of a flop
# The twin keeps the drive strength and threshold flavour. Flops without one return an empty name.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavour
    }
    return ""
}

# Read the unit instances
# The file lists instance paths by module, such as parnaiba_erc/u_core_reset_sync under @reset_sync.
set unit_paths [dict create]
set scope_file [open $flow_dir/scopes.txt]
foreach line [split [read $scope_file] \n] {
    set line [string trim $line]
    if {[string match @* $line]} {
        set module [string range $line 1 end]
        dict set unit_paths $module {}
    } elseif {[regexp {^[^/]+/(.+)$} $line -> path]} {
        dict lappend unit_paths $module "$path."
    }
}
close $scope_file

proc in_units {inst_name modules} {
    set plain [string map {\\ ""} $inst_name]
    foreach module $modules {
        if {![dict exists $::unit_paths $module]} {
            continue
        }
        foreach prefix [dict get $::unit_paths $module] {
            if {[string first $prefix $plain] == 0} {
                return 1
            }
        }
    }
    return 0
}

proc is_synchronizer {inst_name} {
    in_units $inst_name {bit_sync reset_sync}
}

# Report the worst setup and hold slack of each corner
proc report_corners {stage} {
    foreach corner $::corners {
        set worst [dict create max {} min {}]
        foreach side {max min} {
            foreach path_end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
                dict lappend worst $side [expr {[$path_end slack] * 1e12}]
            }
        }
        puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $corner \
            [tcl::mathfunc::min {*}[dict get $worst max]] [tcl::mathfunc::min {*}[dict get $worst min]]]
    }
    puts [format "%s: setup TNS %.1f ps, hold TNS %.1f ps" $stage [sta::total_negative_slack -max] \
        [sta::total_negative_slack -min]]
}
