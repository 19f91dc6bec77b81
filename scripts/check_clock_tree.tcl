# Clock tree check

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set mode $::env(MODE)
source $::env(FLOW_ROOT)/flow/settings.tcl
if {[info exists ::env(RAM_MASTER)]} {
    set ram_master $::env(RAM_MASTER)
    set ram_macros $::env(RAM_MACROS)
}

# Clock gates held open by scan_en pass no edge in OpenSTA under the kit's when condition, so copies of the
# sequential libraries without it can be given.
set seq_lib_dir $lib_dir
if {[info exists ::env(SEQ_LIB_DIR)]} {
    set seq_lib_dir $::env(SEQ_LIB_DIR)
}

# A port register may lie 5% of the period or 30 ps from the mean arrival, whichever is more.
set share 0.05
set least 30.0

# An SRAM may be clocked up to 60 ps from the registers that drive its inputs. Its first gated trial was 52 ps
# late at FF, and its inputs' hold cost 4,900 buffers.
set ram_bar 60.0

# Narrow the bars at global route
# GUARD_BAND, in ps, is the error of the wire estimate that the judgment at global route allows for.
set guard 0.0
if {[info exists ::env(GUARD_BAND)]} {
    set guard $::env(GUARD_BAND)
}
set ram_bar [expr {$ram_bar - $guard}]

# Read the layout and the libraries of the corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $seq_lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/$ram_master.lib
read_def $::env(DEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
puts "clock_tree: $corner corner, [file tail $::env(DEF_FILE)]"

# Find the registers on port paths
# The scan controls are held constant in both modes and reach every flop, so they are left out.
set clock_ports [get_ports {clk apb_pclk}]
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk apb_pclk scan_en scan_mode}} {
        lappend inputs $port
    }
}
set port_registers [dict create]
set input_registers [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path_end endpoint]]
    set register [string range $name 0 [string last / $name]-1]
    dict set port_registers $register 1
    dict set input_registers $register [get_full_name [get_property $path_end startpoint]]
}
set output_registers [dict create]
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path_end startpoint]]
    if {[string last / $name] > 0} {
        set register [string range $name 0 [string last / $name]-1]
        dict set port_registers $register 1
        dict set output_registers $register [get_full_name [get_property $path_end endpoint]]
    }
}
puts "clock_tree: [dict size $port_registers] registers on port paths"

# Tell whether a clock net lies behind a clock gate
# The net's driver is followed up through the tree's buffers and inverters to a clock gate or the clock port.
set gated_nets [dict create]
proc behind_gate {net} {
    global gated_nets
    set name [get_full_name $net]
    if {[dict exists $gated_nets $name]} {
        return [dict get $gated_nets $name]
    }
    set gated 0
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set gated 1
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $input] == 1} {
                set gated [behind_gate [get_nets -of_objects $input]]
            }
        }
    }
    dict set gated_nets $name $gated
    return $gated
}

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Read the arrival of each register's clock edge
# The arrival is taken midway between early and late, as for the port budgets. Clock gates and the SRAMs
# are no registers of the tree.
set failures 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set bar [expr {max($share * $period, $least) - $guard}]
    set arrivals [dict create]
    set sink_gated [dict create]
    set slews {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || $master eq $ram_master} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            continue
        }
        dict set arrivals [get_name $cell] [expr {($early + $late) / 2.0}]
        dict set sink_gated [get_name $cell] [behind_gate [get_nets -of_objects $pin]]
        lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
    }
    if {![dict size $arrivals]} {
        puts "clock_tree: FAIL $clock_name reaches no register"
        incr failures
        continue
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "clock_tree: %s %s insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps, %d registers,\
        clock pin slew up to %.1f ps" $corner $clock_name $mean $earliest $latest [expr {$latest - $earliest}] \
        [llength $values] [lindex [lsort -real -decreasing -index 0 $slews] 0 0]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 2] {
        puts [format "clock_tree: %s slew %.1f ps at %s" $corner {*}$entry]
    }

    # Split the arrivals by sink class
    set classes [dict create]
    dict for {name arrival} $arrivals {
        if {[dict exists $port_registers $name]} {
            set class "port registers"
        } elseif {[dict get $sink_gated $name]} {
            set class "gated registers"
        } else {
            set class "free-running registers"
        }
        dict lappend classes $class $arrival
    }
    foreach class {"free-running registers" "gated registers" "port registers"} {
        if {[dict exists $classes $class]} {
            lassign [spread [dict get $classes $class]] class_mean class_first class_last
            puts [format "clock_tree: %s %s sinks %-22s %5d, insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
                $corner $clock_name $class [llength [dict get $classes $class]] $class_mean $class_first $class_last \
                [expr {$class_last - $class_first}]]
        }
    }

    # Hold the port registers to the mean
    set worst 0.0
    set worst_name ""
    set over 0
    set counted 0
    set offsets {}
    dict for {name arrival} $arrivals {
        if {![dict exists $port_registers $name]} {
            continue
        }
        incr counted
        set offset [expr {abs($arrival - $mean)}]
        lappend offsets [list $offset $name $arrival]
        if {$offset > $worst} {
            set worst $offset
            set worst_name $name
        }
        if {$offset > $bar} {
            incr over
        }
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $offsets] 0 [expr {min($over, 10) - 1}]] {
        puts [format "clock_tree: %s %.1f ps from the mean at %s (%.1f ps)" $corner {*}$entry]
    }
    set verdict [expr {$over ? "FAIL" : "pass"}]
    puts [format "clock_tree: %s %s %s port registers within %.1f ps of the mean: worst %.1f ps at %s,\
        %d of %d over" $verdict $corner $clock_name $bar $worst $worst_name $over $counted]
    if {$over} {
        incr failures
    }

    # Hold each interface's registers to the plan's window about the mean
    # A window is signed: arrival minus the mean, per corner, and never wider than the bar above, so that the
    # guard band narrows it too. A register on an input and an output path takes both windows.
    if {$clock_name eq "core_clk" && $mode eq "func"} {
        foreach {direction table} [list input $input_registers output $output_registers] {
            set by_interface [dict create]
            dict for {name port} $table {
                if {![dict exists $arrivals $name]} {
                    continue
                }
                set interface ""
                foreach {pattern group} $port_interfaces {
                    if {[string match $pattern $port]} {
                        set interface $group
                        break
                    }
                }
                if {$interface eq ""} {
                    puts "clock_tree: FAIL $corner $direction port $port of $name belongs to no interface"
                    incr failures
                    continue
                }
                dict lappend by_interface $interface [list [expr {[dict get $arrivals $name] - $mean}] $name]
            }
            dict for {interface entries} $by_interface {
                set key "$direction $interface $corner"
                if {![dict exists $port_windows $key]} {
                    puts "clock_tree: FAIL no window for $key"
                    incr failures
                    continue
                }
                lassign [dict get $port_windows $key] low high
                set low [expr {max($low, -$bar)}]
                set high [expr {min($high, $bar)}]
                set offsets [lmap entry $entries {lindex $entry 0}]
                lassign [spread $offsets] offset_mean offset_first offset_last
                set outside [lmap entry $entries {
                    expr {[lindex $entry 0] < $low || [lindex $entry 0] > $high ? $entry : [continue]}
                }]
                foreach entry [lrange [lsort -real -index 0 $outside] 0 4] {
                    puts [format "clock_tree: %s %s %s register %s at %+.1f ps" $corner $direction $interface \
                        [lindex $entry 1] [lindex $entry 0]]
                }
                set verdict [expr {[llength $outside] ? "FAIL" : "pass"}]
                puts [format "clock_tree: %s %s %s %s registers %d, %+.1f to %+.1f ps from the mean (mean %+.1f),\
                    window %+.1f to %+.1f ps, %d outside" $verdict $corner $direction $interface [llength $entries] \
                    $offset_first $offset_last $offset_mean $low $high [llength $outside]]
                if {[llength $outside]} {
                    incr failures
                }
            }
        }
    }
}

# Check each SRAM's gated branch against the registers that drive its inputs
set rams [get_cells -hierarchical -filter "ref_name == $ram_master"]
if {[llength $rams] != $ram_macros} {
    puts "clock_tree: FAIL found [llength $rams] SRAMs, expected $ram_macros"
    incr failures
}
set ram_over 0
set ram_worst 0.0
set ram_arrivals {}
foreach ram $rams {
    set name [get_full_name $ram]
    set clock_pin [get_pins -of_objects $ram -filter "name == clk"]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        puts "clock_tree: FAIL $name is not clocked by a clock gate"
        incr failures
        continue
    }
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        puts "clock_tree: FAIL $name has no clock arrival"
        incr failures
        continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend ram_arrivals $arrival
    # Take the registers from the paths first, since reading arrivals retimes and frees the paths
    set starts {}
    foreach path_end [find_timing_paths -to [get_pins -of_objects $ram -filter "direction == input && name != clk"] \
        -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
        lappend starts [get_cells -of_objects [get_property $path_end startpoint]]
    }
    set feeders [dict create]
    foreach cell $starts {
        set start [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $start] == 1} {
            dict set feeders [get_full_name $start] [expr {([get_property $start arrival_min_rise] + \
                [get_property $start arrival_max_rise]) / 2.0}]
        }
    }
    if {![dict size $feeders]} {
        puts "clock_tree: FAIL $name has no register on its inputs"
        incr failures
        continue
    }
    set values [dict values $feeders]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set offset [expr {$arrival - $mean}]
    set ram_worst [expr {max($ram_worst, abs($offset))}]
    puts [format "clock_tree: %s %s through %s at %.1f ps, slew %.1f ps, %+.1f ps from its %d input registers" \
        $corner $name [get_full_name [get_cells -of_objects $driver]] $arrival [get_property $clock_pin slew_max_rise] \
        $offset [dict size $feeders]]
    if {abs($offset) > $ram_bar} {
        incr ram_over
    }
}
if {[llength $ram_arrivals]} {
    lassign [spread $ram_arrivals] class_mean class_first class_last
    puts [format "clock_tree: %s core_clk sinks %-22s %5d, insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
        $corner SRAMs [llength $ram_arrivals] $class_mean $class_first $class_last [expr {$class_last - $class_first}]]
}
set verdict [expr {$ram_over ? "FAIL" : "pass"}]
puts [format "clock_tree: %s %s SRAMs within %.1f ps of their input registers: worst %.1f ps, %d of %d over" \
    $verdict $corner $ram_bar $ram_worst $ram_over [llength $rams]]
if {$ram_over} {
    incr failures
}

if {$failures} {
    puts "clock_tree: $failures failed"
    exit 1
}
puts "clock_tree: passed"
