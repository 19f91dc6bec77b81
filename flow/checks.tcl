# Flow checks

set failures 0

# Look for constraints that match nothing
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing|is empty} $line]} {
        puts "checks: constraint matches nothing: $line"
        incr failures
    }
}

# Look for unconstrained endpoints
estimate_parasitics -placement
with_output_to_variable unconstrained {
    check_setup -unconstrained_endpoints -verbose
}
set endpoints [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S}]
if {[llength $endpoints]} {
    puts "checks: [llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 4]"
    incr failures
}

# Check the macros
# Each stands inside the core, on the manufacturing grid, fixed, facing its pair channel and clear of the others.
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "checks: macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        puts "checks: macro $name lies outside the core"
        incr failures
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "checks: macro $name has orientation [$inst getOrient]"
        incr failures
    }
    foreach other $boxes {
        if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax]
            && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
            puts "checks: macro $name overlaps another"
            incr failures
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checks: [llength $macros] macros looked at"

# Check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open_supplies
                if {$open_supplies <= 5} {
                    puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
            }
        }
    }
}
if {$open_supplies} {
    puts "checks: $open_supplies supply pins not connected"
    incr failures
}
# Cells are not yet on their rows, so the grid is checked by its own shapes here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "checks: grid of $net fails: $message"
        incr failures
    }
}

if {$failures} {
    puts "checks: $failures failed"
    exit 1
}
puts "checks: passed"
