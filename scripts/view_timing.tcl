# Port timing of the block or of its model

set corner $::env(CORNER)
set view $::env(VIEW)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the block with its cells and wires, or the model in a wrapper
if {$view eq "block"} {
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_verilog $::env(NETLIST)
    link_design parnaiba_erc
    read_spef $::env(SPEF_FILE)
} else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(NETLIST)
    link_design parnaiba_erc_wrapper
}
puts "view_timing: $view at $corner, [llength [get_cells *]] instances"

# Time from the ideal clock edge at the port
# The constraints measure port delays from the mean clock arrival once the tree is built. Here the delays are
# zero and count from the clock port, so the tree is marked as not built while they are read.
set clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the worst slack at an input or the extreme arrival at an output
# A port that no path leaves or reaches reads "none", and so does an input that drives nothing, which the
# timer gives a slack of 0. One held by case analysis reads "constant".
proc port_figure {pin side} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return none
    }
    if {[get_property $pin direction] eq "input"} {
        set edges [$vertex out_edge_iterator]
        set loaded [$edges has_next]
        $edges finish
        if {!$loaded} {
            return none
        }
        set path [sta::vertex_worst_slack_path $vertex $side]
    } else {
        set path [sta::vertex_worst_arrival_path $vertex $side]
    }
    if {$path eq "NULL" || $path eq ""} {
        return none
    }
    set value [expr {[get_property $pin direction] eq "input" ? [$path slack] : [$path arrival]}]
    if {abs($value) > 1.0} {
        return none
    }
    return [format %.3f [sta::time_sta_ui $value]]
}

# Write the figures of every port but the clocks
sta::find_requireds
set output [open $::env(OUTPUT) w]
puts $output "port,direction,late,early"
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk apb_pclk}} {
        continue
    }
    set pin [[sta::top_instance] find_pin $name]
    set direction [get_property $port direction]
    if {[sta::pin_case_logic_value $pin] ne "X"} {
        puts $output "$name,$direction,constant,constant"
    } else {
        puts $output "$name,$direction,[port_figure $pin max],[port_figure $pin min]"
    }
    incr count
}
close $output
puts "view_timing: wrote $count ports to $::env(OUTPUT)"
