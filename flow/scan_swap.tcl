# Scan flop swap

# Replace each flop by its scan twin
# The new cell takes the old name, place and connections. Synchronizer flops keep their plain cells.
set swapped 0
set kept 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[is_synchronizer $name]} {
        incr kept
        continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        lappend plain $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept plain, [llength $plain] without a twin"
foreach name $plain {
    puts "scan_swap: no scan twin for $name"
}
