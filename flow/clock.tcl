# Clock tree

set corners {SS FF}
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# Find the register that drives a pin, through buffers and inverters
proc driving_register {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(S?DFF|SDF)} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Take the SRAM clock gates off the tree
# Each SRAM is clocked through a clock gate of its own. The tree builder would put the gates and SRAMs on a tree
# of their own, clocked well before the registers that feed them, so the gate's clock pin is taken off the net.
# The bank-side registers that share the gate's clock are noted, to hang the gate on their branch later.
set ram_gates [dict create]
set ram_feeders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} {
        continue
    }
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "clock: [$inst getName] is not clocked through a clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    set feeders {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            set register [driving_register $iterm]
            if {$register ne "" && [[[$register findITerm CLK] getNet] getName] eq [$clock_net getName]} {
                lappend feeders $register
            }
        }
    }
    dict set ram_gates [$inst getName] [$gate getName]
    dict set ram_feeders [$inst getName] [lsort -unique $feeders]
    $clock_pin disconnect
    puts "clock: [$gate getName] of [$inst getName] taken off [$clock_net getName],\
        [llength [lsort -unique $feeders]] bank-side registers"
}

# Build the trees
# BUFx12 in LVT drives the tree on M5 wire. The skew bound keeps every port register within the
# sign-off window of 30 ps about the mean arrival.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -max_skew 30

# Hang each SRAM's clock gate on the branch of its bank-side registers
# The gate stands beside the SRAM's clock pin and is driven from the net that feeds the leaf buffer of those
# registers, so that the SRAM is clocked at their level; the gate's delay takes the place of the buffer that
# release 2.1 had there. Its clock pin on the leaf net itself slowed the edge at the registers.
set ram_gate_master [[ord::get_db] findMaster $ram_gate_cell]
dict for {name feeders} $ram_feeders {
    set inst [$block findInst $name]
    set gate [$block findInst [dict get $ram_gates $name]]
    set counts [dict create]
    foreach register $feeders {
        dict incr counts [[[$register findITerm CLK] getNet] getName]
    }
    if {![dict size $counts]} {
        error "clock: no bank-side register of $name shares its clock"
    }
    set leaf_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    set branch_net ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set branch_net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    $gate swapMaster $ram_gate_master
    [$gate findITerm CLK] connect $branch_net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation {*}[lrange [[$inst findITerm clk] getAvgXY] 1 2]
    $gate setPlacementStatus PLACED
    puts "clock: [$gate getName] of $name hung on [$branch_net getName] beside [$leaf_net getName]"
}
global_connect

# Open the bus columns
# The bus flops are held where they stand and the column groups are taken out, so that the hold buffers of
# the bus inputs can stand in the free rows of the columns. Inside a group they found no room.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {[in_units [$inst getName] ref_pipeline]} {
            $inst setPlacementStatus FIRM
        }
        $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Time the ports from the mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_clock_skew -digits 1

# Clock each SRAM at the level of its bank-side registers
# A clock gate is slower than the buffer that clocked the SRAM in release 2.1: on the routed layout of the
# first trial it took 63 ps at FF and about 100 ps at SS, two tree buffers' worth, so on the branch net it
# clocked the SRAM 52 ps after the registers that feed it, which cost 4,900 hold buffers and time in the read
# cycle. Each gate therefore takes its clock from a net further up, by the levels that the settings give, and
# through a buffer that sets it between two levels. The estimate before routing reads the gate's delay at about
# half, so the level is set there, not searched.
dict for {name feeders} $ram_feeders {
    set gate [$block findInst [dict get $ram_gates $name]]
    set net [[$gate findITerm CLK] getNet]
    for {set level 0} {$level < $ram_gate_levels_up} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "clock: no tree buffer above [$net getName] for [$gate getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    [$gate findITerm CLK] disconnect
    if {$ram_gate_buffer ne ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ram_gate_buffer] "[$gate getName]_delay"]
        set delayed [odb::dbNet_create $block "[$gate getName]_delayed_clk"]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        [$gate findITerm CLK] connect $delayed
        $buffer setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        $buffer setPlacementStatus PLACED
        puts "clock: [$gate getName] clocked from [$net getName] through $ram_gate_buffer, $ram_gate_levels_up levels above its branch"
    } else {
        [$gate findITerm CLK] connect $net
        puts "clock: [$gate getName] clocked from [$net getName], $ram_gate_levels_up levels above its branch"
    }
}
global_connect
estimate_parasitics -placement

# Clock the input port registers early
# An input's minimum delay of 0 counts from the mean arrival with the early derate, and its register captures with
# the late one, so a register clocked at the mean needs about 30 ps of hold at FF, three or four delay cells that
# cost up to 180 ps of the port's budget at SS. Each leaf's input port registers therefore get a buffer of their
# own, driven from the net above their leaf buffer, so that they are clocked by the plan's window before the mean.
set input_ports {}
foreach port [all_inputs] {
    if {![string match apb_* [get_name $port]] && [get_name $port] ni {clk apb_pclk scan_en scan_mode rst_n}} {
        lappend input_ports $port
    }
}
set port_groups [dict create]
foreach path_end [find_timing_paths -from $input_ports -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {![string match */D [get_full_name $pin]]} {
        continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![string match $scan_flop_prefix* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend port_groups [[[$inst findITerm CLK] getNet] getName] $inst
}
# Find the clock net this many buffer levels above a net, or the clock gate met on the way
proc net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            return [list gate $driver]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "clock: no tree buffer above [$net getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list net $net]
}

set port_master [[ord::get_db] findMaster $port_branch_buffer]
set moved 0
set branches 0
set port_branches {}
set moved_gates [dict create]
dict for {leaf_name registers} $port_groups {
    lassign [net_above [$block findNet $leaf_name] $port_branch_levels_up] kind found

    # Behind a clock gate, hang the gate higher with every register behind it
    if {$kind eq "gate"} {
        if {![dict exists $moved_gates [$found getName]]} {
            lassign [net_above [[$found findITerm CLK] getNet] $port_gate_levels_up] gate_kind net
            if {$gate_kind ne "net"} {
                error "clock: no tree buffer above [$found getName]"
            }
            set lower [[$found findITerm CLK] getNet]
            [$found findITerm CLK] disconnect
            [$found findITerm CLK] connect $net
            dict set moved_gates [$found getName] [list $found $lower]
            puts "clock: [$found getName] of input port registers clocked from [$net getName]"
        }
        continue
    }

    # Split the leaf's port registers into branches of a few sinks, in order along the longer side
    set registers [lsort -unique $registers]
    set placed {}
    foreach register $registers {
        lappend placed [list $register {*}[$register getLocation]]
    }
    lassign [lindex $placed 0] first first_x first_y
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set count [expr {([llength $placed] + $port_branch_sinks - 1) / $port_branch_sinks}]
    for {set branch 0} {$branch < $count} {incr branch} {
        set chunk [lrange $placed [expr {$branch * [llength $placed] / $count}] \
            [expr {($branch + 1) * [llength $placed] / $count - 1}]]
        set buffer [odb::dbInst_create $block $port_master "${leaf_name}_port_$branch"]
        set port_net [odb::dbNet_create $block "${leaf_name}_port_clk_$branch"]
        $port_net setSigType CLOCK
        [$buffer findITerm A] connect $found
        [$buffer findITerm Y] connect $port_net
        lappend port_branches [list $buffer [lindex [net_above [$block findNet $leaf_name] 1] 1] \
            [lmap entry $chunk {lindex $entry 0}]]
        set x 0
        set y 0
        foreach entry $chunk {
            lassign $entry register register_x register_y
            [$register findITerm CLK] disconnect
            [$register findITerm CLK] connect $port_net
            incr x $register_x
            incr y $register_y
        }
        $buffer setLocation [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
        incr moved [llength $chunk]
        incr branches
    }
}
puts "clock: $moved input port registers on $branches branches $port_branch_levels_up levels above their leaves\
    through $port_branch_buffer, [dict size $moved_gates] clock gates of input port registers hung\
    $port_gate_levels_up levels above theirs"
global_connect
detailed_placement
estimate_parasitics -placement

# Take back a branch or gate that lands before the window
# The levels above a leaf differ in delay across the die. A branch whose registers come out earlier than the
# window's start at SS is clocked through a BUFx2 ahead of its buffer, about half a level later, or, more than a
# step earlier, is driven from the net one level lower; a gate is put back on its own net. The late arrival at SS is compared,
# since the session holds both corners.
proc mean_arrival {registers} {
    set sum 0.0
    foreach register $registers {
        set pin [get_pins [$register getName]/CLK]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $registers]}
}
proc registers_below {net} {
    global scan_flop_prefix
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $scan_flop_prefix* $master]} {
            lappend registers $inst
        } elseif {[string match BUF* $master]} {
            lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
        }
    }
    return $registers
}
set all_registers {}
foreach inst [$block getInsts] {
    if {[string match $scan_flop_prefix* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend all_registers $inst
    }
}
set tree_mean [mean_arrival $all_registers]
set lowered 0
foreach branch $port_branches {
    lassign $branch buffer lower registers
    set offset [expr {[mean_arrival $registers] - $tree_mean}]
    if {$offset < $port_branch_earliest - $port_branch_step} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $lower
        incr lowered
        puts [format "clock: %s at %+.1f ps lowered to %s" [$buffer getName] $offset [$lower getName]]
    } elseif {$offset < $port_branch_earliest} {
        set upper [[$buffer findITerm A] getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $port_gate_buffer] "[$buffer getName]_delay"]
        set delayed [odb::dbNet_create $block "[$buffer getName]_delayed_clk"]
        $delayed setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$delay findITerm A] connect $upper
        [$delay findITerm Y] connect $delayed
        [$buffer findITerm A] connect $delayed
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        incr lowered
        puts [format "clock: %s at %+.1f ps clocked through %s" [$buffer getName] $offset $port_gate_buffer]
    } else {
        puts [format "clock: %s at %+.1f ps" [$buffer getName] $offset]
    }
}
dict for {name entry} $moved_gates {
    lassign $entry gate lower
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    set offset [expr {[mean_arrival $registers] - $tree_mean}]
    if {[llength $registers] && $offset < $port_branch_earliest} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $lower
        incr lowered
        puts [format "clock: %s at %+.1f ps put back on %s" $name $offset [$lower getName]]
    } elseif {[llength $registers] && $offset < $port_gate_buffered} {
        # Set a gate that lands near the window's start half a level later, through a buffer
        set upper [[$gate findITerm CLK] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_gate_buffer] "[$gate getName]_delay"]
        set delayed [odb::dbNet_create $block "[$gate getName]_delayed_clk"]
        $delayed setSigType CLOCK
        [$gate findITerm CLK] disconnect
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $delayed
        [$gate findITerm CLK] connect $delayed
        $buffer setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s at %+.1f ps clocked through %s" $name $offset $port_gate_buffer]
    } else {
        puts [format "clock: %s at %+.1f ps" $name $offset]
    }
}
puts [format "clock: mean arrival %.1f ps at SS, %d port branches and gates taken back" $tree_mean $lowered]
global_connect
detailed_placement
estimate_parasitics -placement

# Order the scan chains by the tree
source $::env(FLOW_ROOT)/flow/scan_order.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners
# The SRAM inputs need about 50 ps of hold, which their Liberty gives. The margin covers the change from
# estimated to extracted wires.
repair_design
repair_timing -setup -setup_margin 5
repair_hold 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at each corner
estimate_parasitics -placement
report_corners clock
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $flow_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $flow_dir/4_cts_hold.rpt
report_clock_skew -digits 1 > $flow_dir/4_cts_skew.rpt
report_design_area

# Save the tree
write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
