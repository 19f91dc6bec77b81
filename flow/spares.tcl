# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock net of the spare flops
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
    puts "spares: STOP no net clk"
    exit 1
}

# Spread each module's groups over its cells
# The cells of all the module's instances are cut into as many slices by x as it has groups, and a group goes
# to the cell at the middle of its slice, so that the groups follow where the logic is.
set created 0
set groups_made 0
set dbu [$block getDbUnitsPerMicron]
foreach {module group_count} $spare_groups {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![in_units [$inst getName] $module]} {
            continue
        }
        lappend cells [list {*}[$inst getLocation]]
    }
    if {[llength $cells] < $group_count} {
        puts "spares: STOP module $module has [llength $cells] placed cells for $group_count groups"
        exit 1
    }
    set cells [lsort -integer -index 0 $cells]
    set slice [expr {[llength $cells] / double($group_count)}]
    for {set group 0} {$group < $group_count} {incr group} {
        set first [expr {int($group * $slice)}]
        set last [expr {int(($group + 1) * $slice) - 1}]
        set members [lsort -integer -index 1 [lrange $cells $first $last]]
        lassign [lindex $members [expr {[llength $members] / 2}]] x y
        set prefix spare_${module}_$group

        # Place the group's cells side by side from its anchor
        set tie_net NULL
        set placed 0
        foreach master_name $spare_masters {
            if {$placed % $spare_cells_per_tie == 0} {
                set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie_[expr {$placed / $spare_cells_per_tie}]]
                set tie_net [odb::dbNet_create $block ${prefix}_tie_net_[expr {$placed / $spare_cells_per_tie}]]
                [$tie findITerm L] connect $tie_net
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set x [expr {$x + [[$tie getMaster] getWidth]}]
                incr created
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                puts "spares: STOP no master $master_name"
                exit 1
            }
            set inst [odb::dbInst_create $block $master ${prefix}_cell_$placed]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            incr placed
            incr created
        }
        incr groups_made
    }
}

# Keep the spare gates from repair
# The flops stay free, because the tree builder stops on a register that it may not touch.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match SDF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells $name]
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_net_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
global_connect
puts "spares: $created cells in $groups_made groups"
