# Setup slack by unit

source $::env(FLOW_ROOT)/flow/setup.tcl

# Estimate the wires of the stage
# A placed database has no routes, a routed one is extracted.
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# Collect the endpoints under the margin, one path each
set margin $::env(SLACK_MARGIN)
set counted [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
foreach path_end $ends {
    set endpoint [get_full_name [$path_end endpoint]]
    set unit [lindex [split $endpoint ./] 0]
    if {$unit eq $endpoint} {
        set unit ports
    }
    set slack [expr {[$path_end slack] * 1e12}]
    dict update counted $unit entry {
        if {![info exists entry]} {
            set entry [list 0 0 $slack]
        }
        lassign $entry under negative worst
        incr under
        if {$slack < 0} {
            incr negative
        }
        set entry [list $under $negative [expr {min($worst, $slack)}]]
    }
}

# Report each unit, worst first
set rows {}
dict for {unit entry} $counted {
    lappend rows [list $unit {*}$entry]
}
puts [format "slack_by_unit: %d endpoints under %.0f ps, worst %.1f ps" [llength $ends] $margin [sta::worst_slack -max]]
foreach row [lsort -real -index 3 $rows] {
    puts [format "slack_by_unit: %-22s %5d under %.0f ps, %5d negative, worst %+7.1f ps" \
        [lindex $row 0] [lindex $row 1] $margin [lindex $row 2] [lindex $row 3]]
}
