# Scan stitching by location

# Sort the scan flops by clock
# Chains 0 to 15 take the core clock's flops, chain 16 those of the APB clock. The clock of a flop is found by
# walking back from its clock pin through clock gates and buffers to a port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set core_flops {}
set apb_chain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        error "scan_stitch: [$inst getName] takes the falling edge, and the chains have no lockup latches"
    }
    set box [$inst getBBox]
    set entry [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq "apb_pclk"} {
        lappend apb_chain $entry
    } elseif {$clock eq "clk"} {
        lappend core_flops $entry
    } else {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
}

# Cut the core flops into strips
# Each strip is one chain. It climbs the west half of its strip and comes down the east half, so that both
# ends lie near the south edge where the scan ports are.
set core_flops [lsort -integer -index 1 $core_flops]
set strip_size [expr {int(ceil([llength $core_flops] / double($core_chain_count)))}]
set strips {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set climb [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set descent [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend strips [concat $climb $descent]
}

# Match strips to scan ports
# The strips from west to east take the chains in the order of their scan_in pins along the south edge.
proc pin_x {bterm} {
    set box [$bterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
set ports {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend ports [list $chain [pin_x [$block findBTerm "scan_in\[$chain\]"]]]
}
set chains [dict create]
foreach port [lsort -integer -index 1 $ports] strip $strips {
    dict set chains [lindex $port 0] $strip
}

# Order the APB flops
# They run in serpentine columns of about the square root of their count.
set apb_chain [lsort -integer -index 1 $apb_chain]
set column_size [expr {max(1, int(sqrt([llength $apb_chain])))}]
set serpentine {}
for {set start 0} {$start < [llength $apb_chain]} {incr start $column_size} {
    set column [lrange $apb_chain $start [expr {$start + $column_size - 1}]]
    if {($start / $column_size) % 2} {
        lappend serpentine {*}[lsort -integer -decreasing -index 2 $column]
    } else {
        lappend serpentine {*}[lsort -integer -index 2 $column]
    }
}
dict set chains $core_chain_count $serpentine

# Remove the constant driver of a scan output
# It is a buffer or a tie cell, and a tie that is left without loads goes too.
proc remove_tie_driver {iterm} {
    set driver [$iterm getInst]
    $iterm disconnect
    if {![string match {TIE*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
        return
    }
    foreach other [$driver getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach other [$driver getITerms] {
        if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL"} {
            lappend inputs [$other getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach net $inputs {
        set loads 0
        set sources {}
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                lappend sources $other
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach source $sources {
                remove_tie_driver $source
            }
        }
    }
}

# Link each chain
# ASAP7's scan flops have only QN, so every link inverts. The last flop drives the scan output through a
# buffer of its own, and the tie that held the output low goes.
set scan_buffer [$db findMaster $scan_buffer_master]
dict for {chain flops} $chains {
    if {![llength $flops]} {
        error "scan_stitch: chain $chain has no flops"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $flops {
        set inst [$block findInst [lindex $entry 0]]
        [$inst findITerm SI] connect $previous
        odb::dbIntProperty_create $inst scan_chain $chain
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
            $output connect $previous
        }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            remove_tie_driver $iterm
        }
    }
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last [$block findInst [lindex $flops end 0]]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "scan_stitch: chain $chain has [llength $flops] flops"
}
global_connect
