# ============================================================================
# eco13_plan.tcl: pad and buffer timing of the routed top, one corner
# ============================================================================

# One corner a session, as sign-off times them. Each session writes the
# shift-mode pads that stand in front of a deselected D input or a lane's
# bus pin, with the hold slack of their end and the delay of each pad. The
# SS session also sizes the placement stage's repair buffers down to the
# smallest cell that keeps their paths' setup slack and slews.
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)
set repair_corners [list $corner]
read_corners
read_db $::env(ECO13_START)
read_constraints [list read_spef $::env(ECO13_SPEF)]

set block [ord::get_db_block]
set plan [open $::env(ECO13_PLAN).tmp w]
puts $plan "# corner $corner, mode [file rootname [file rootname [file tail $::env(SDC)]]]"

# ------------------------------------------------------------ ends
# The shift-mode exception's own queries
source $::env(ECO13_EXCEPTION)
set deselected [dict create]
foreach pin [concat $deselected_d $lane_bus] {
    dict set deselected [get_full_name $pin] 1
}

proc early_arrival {pin transition} {
    set value [get_property $pin arrival_min_$transition]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no early arrival at [get_full_name $pin]"
    }
    return $value
}

proc pin_slack {pin kind} {
    set value [get_property $pin slack_$kind]
    if {$value eq "" || $value eq "INF"} {
        return INF
    }
    return $value
}

# ------------------------------------------------------------ pads
# A pad chain runs from the driver's net to its end through cells of the
# shift-mode stage, each driving only the next. A pad's delay is the larger
# of its rise and fall share of the chain's early arrival.
set pads 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(eco_)?shift_hold_\d+$} $name]} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]]]] != 0} {
        puts $plan "keep $name more than one load"
        continue
    }
    set load [lindex $loads 0]
    set load_inst [get_name [get_property $load instance]]
    if {[regexp {^(eco_)?shift_hold_\d+$} $load_inst]} {
        continue
    }

    # The last pad before an end: walk back to the chain's first pad
    set end [get_full_name $load]
    set chain [list $name]
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [lindex $chain 0]/A]] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set driver_inst [get_name [get_property $driver instance]]
        if {![regexp {^(eco_)?shift_hold_\d+$} $driver_inst]} {
            break
        }
        set chain [linsert $chain 0 $driver_inst]
    }
    if {![dict exists $deselected $end]} {
        puts $plan "keep [join $chain ,] end $end not deselected"
        continue
    }

    set delays {}
    set points [concat [lmap pad $chain {get_pins $pad/A}] [list $load]]
    for {set i 0} {$i < [llength $chain]} {incr i} {
        set from [lindex $points $i]
        set to   [lindex $points [expr {$i + 1}]]
        set rise [expr {[early_arrival $to rise] - [early_arrival $from rise]}]
        set fall [expr {[early_arrival $to fall] - [early_arrival $from fall]}]
        lappend delays [format %.2f [expr {max($rise, $fall)}]]
    }
    puts $plan "pad $end [join $chain ,] [pin_slack $load min] [join $delays ,]"
    incr pads [llength $chain]
}
puts "ECO13 $corner: $pads pads before deselected ends"

# ------------------------------------------------------------ buffer sizes
# The placement stage priced the bus wires with the kit's wire model,
# which is about 2.7 times as resistive as the routed upper layers, and
# drove them with large buffers. Each of BUFx8 or larger is tried at every
# smaller size, in RVT first and then in its own threshold voltage, and the
# first that keeps its paths' setup guard and its nets' slews under the
# limit is kept. A smaller LVT or SLVT buffer is only tried in RVT, which
# has the same pins, so that its wires stay. Buffers on the clock network
# stay as built.
set setup_guard 50.0
set slew_limit  150.0
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set smallest_resized [lsearch $sizes BUFx8]

proc worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        foreach transition {rise fall} {
            set value [get_property $pin slew_max_$transition]
            if {$value ne "" && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

proc setup_ok {pin guard} {
    foreach transition {rise fall} {
        set value [get_property $pin slack_max_$transition]
        if {$value ne "" && $value ne "INF" && $value < $guard} {
            return 0
        }
    }
    return 1
}

if {[info exists ::env(ECO13_SIZE)] && $::env(ECO13_SIZE)} {
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(rebuffer|max_length|load_slew|wire)\d+$} $name]
            || ![regexp {^(BUFx\w+)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
            continue
        }
        set rank [lsearch $sizes $size]
        if {$rank < 0 || ($rank < $smallest_resized && $vt eq "R")} {
            continue
        }
        if {[llength [get_property [get_pins $name/Y] clocks]] > 0} {
            puts $plan "keep $name on the clock network"
            continue
        }
        lappend candidates [list $name $size $vt $rank]
    }
    set candidates [lsort -integer -decreasing -index 3 $candidates]
    set resized 0
    foreach candidate $candidates {
        lassign $candidate name size vt rank
        set inst [get_cells $name]
        set output [get_pins $name/Y]
        set net [get_nets -of_objects $output]
        set input_net [get_nets -of_objects [get_pins $name/A]]
        if {![setup_ok $output $setup_guard] || [worst_slew $net] > $slew_limit} {
            continue
        }
        set tries {}
        if {$rank < $smallest_resized} {
            lappend tries ${size}_ASAP7_75t_R
        } else {
            foreach smaller [lrange $sizes 0 $rank] {
                lappend tries ${smaller}_ASAP7_75t_R
            }
            if {$vt ne "R"} {
                foreach smaller [lrange $sizes 0 [expr {$rank - 1}]] {
                    lappend tries ${smaller}_ASAP7_75t_$vt
                }
            }
        }
        set original ${size}_ASAP7_75t_$vt
        set chosen $original
        foreach master $tries {
            if {$master eq $original} {
                continue
            }
            replace_cell $inst $master
            if {[setup_ok $output $setup_guard] && [worst_slew $net] <= $slew_limit
                && [worst_slew $input_net] <= $slew_limit} {
                set chosen $master
                break
            }
        }
        if {$chosen eq $original} {
            replace_cell $inst $original
        } else {
            puts $plan "resize $name $original $chosen"
            incr resized
        }
    }
    puts "ECO13 $corner: $resized of [llength $candidates] repair buffers sized down or moved to RVT"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_worst_slack -max -digits 2
    report_tns -digits 2
}
close $plan
file rename -force $::env(ECO13_PLAN).tmp $::env(ECO13_PLAN)
