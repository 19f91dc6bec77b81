# Setup slack by interface and unit

# Propagate the clocks of a routed layout, so that the port budgets count from the mean arrival
if {[info exists ::env(SPEF_FILE)]} {
    set ::clock_tree_built 1
}
source $::env(FLOW_ROOT)/flow/setup.tcl

# Read the extracted wires, or estimate them on a placed database
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# Name the interface of a port
proc port_group {name} {
    foreach {pattern group} {
        axi_r* axi_r_channel axi_ar* axi_ar_channel out_ready out_ready out_* output_stream
        ref_in* reference_bus_in ref_out* reference_bus_out apb_* apb scan_* scan
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other_port
}

# Name the unit of a pin: the first level of its hierarchical name, or its port's interface
proc point_group {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port:[port_group $name]"
    }
    return [lindex [split $name ./] 0]
}

# Count the endpoints under the margin by start group and end group
set margin $::env(SLACK_MARGIN)
set groups [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
foreach path_end $ends {
    set path [$path_end path]
    set start [point_group [$path_end startpoint]]
    set end [point_group [$path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e12}]
    dict update groups "$start -> $end" entry {
        if {![info exists entry]} {
            set entry [list 0 $slack]
        }
        lassign $entry count worst
        set entry [list [incr count] [expr {min($worst, $slack)}]]
    }
}

# Report each group, worst first
set rows {}
dict for {group entry} $groups {
    lappend rows [list $group {*}$entry]
}
puts [format "slack_by_interface: %d endpoints under %.0f ps, worst %.1f ps" [llength $ends] $margin \
    [sta::worst_slack -max]]
foreach row [lsort -real -index 2 $rows] {
    puts [format "slack_by_interface: %-48s %6d endpoints, worst %+7.1f ps" {*}$row]
}
