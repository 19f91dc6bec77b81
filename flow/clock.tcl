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

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers that
# feed them. The bank-side registers that share an SRAM's clock are noted, to hang it on their branch later.
set ram_feeders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} {
        continue
    }
    set clock_pin [$inst findITerm clk]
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
    dict set ram_feeders [$inst getName] [lsort -unique $feeders]
    $clock_pin disconnect
    puts "clock: [$inst getName] taken off [$clock_net getName], [llength [lsort -unique $feeders]] bank-side registers"
}

# Build the trees
# BUFx12 in LVT drives the tree on M5 wire. The skew bound keeps every port register within the
# sign-off window of 30 ps about the mean arrival.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -max_skew 30

# Hang each SRAM on the branch of its bank-side registers
# The SRAM gets a buffer of its own beside its clock pin, driven from the net that feeds the leaf buffer of
# those registers, so that it is clocked at their level. Its clock pin on the leaf net itself slowed the
# edge at the registers and made them the latest on the tree.
set ram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name feeders} $ram_feeders {
    set inst [$block findInst $name]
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
    set suffix [string map {. _ \\ "" [ _ ] _} $name]
    set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$suffix]
    set net [odb::dbNet_create $block clknet_ram_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    set clock_pin [$inst findITerm clk]
    $clock_pin connect $net
    $buffer setLocation {*}[lrange [$clock_pin getAvgXY] 1 2]
    $buffer setPlacementStatus PLACED
    puts "clock: $name hung on [$branch_net getName] beside [$leaf_net getName]"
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
