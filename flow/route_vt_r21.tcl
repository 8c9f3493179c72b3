# ============================================================================
# route_vt_r21.tcl: routed cells swapped to higher Vt where slack allows
# ============================================================================

# The three flavours of a cell share footprint and pins, so a swap needs no
# new placement or routing. Cells are visited from the most setup slack
# down and take RVT, else LVT, where the cell and its drivers keep the
# margin at SS and hold keeps its value or the routed margin at FF. The
# clock network, registers, clock gates, ties and spares stay as built.
set flow_dir [file dirname [info script]]
if {$::env(LEVEL) eq "rgm_top"} {
    source [file join $flow_dir top_corners_r20.tcl]
} else {
    source [file join $flow_dir corners.tcl]
}
read_corners
read_db $results/9_route.odb
routing_layers
file mkdir $results/reports
read_constraints [list routed_parasitics $results/reports/9_route_vt.spef]

# A lane is judged as the top's timer reads it
time_copies

proc output_slack {inst property} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc driver_slacks {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set setup [expr {min($setup, [output_slack [get_cells -of_objects $driver] slack_max])}]
            set hold  [expr {min($hold, [output_slack [get_cells -of_objects $driver] slack_min])}]
        }
    }
    return [list $setup $hold]
}

corner_summary 9_route_vt_before

# ------------------------------------------------------------ candidates
set held [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] > 0} {
        dict set held [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set candidates {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[dict exists $held $name] || [string match ${spare_prefix}* $name]
        || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell -> stem vt]
        || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC|TIE|FILLER|TAPCELL|DECAP)} $cell]} {
        continue
    }
    lappend candidates [list [output_slack $inst slack_max] $name $stem $vt]
}

# ------------------------------------------------------------ swaps
set swapped [dict create]
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack name stem vt
    if {$slack < $vt_setup_margin} {
        break
    }
    set inst [get_cells $name]
    set hold_before [output_slack $inst slack_min]
    lassign [driver_slacks $inst] driver_setup driver_hold
    foreach target [expr {$vt eq "SL" ? {R L} : {R}}] {
        replace_cell $inst ${stem}$target
        lassign [driver_slacks $inst] setup_now hold_now
        if {[output_slack $inst slack_max] >= $vt_setup_margin
            && [output_slack $inst slack_min] >= min($hold_before, $route_hold_margin)
            && $setup_now >= min($driver_setup, $vt_setup_margin)
            && $hold_now >= min($driver_hold, $route_hold_margin)} {
            dict set swapped $name [list $vt $target]
            break
        }
        replace_cell $inst ${stem}$vt
    }
}

# A swap on a path that ends under the margin goes back
for {set round 0} {$round < 5} {incr round} {
    lassign [scene_slacks SS max] worst
    if {$worst eq "" || $worst >= $vt_setup_margin} {
        break
    }
    utl::redirectStringBegin
    report_checks -corner SS -path_delay max -slack_max $vt_setup_margin -group_path_count 1000 \
        -endpoint_path_count 1 -format full -digits 2
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {![regexp {^\s*\S+\s+\S+\s+[\^v]\s+(\S+)/\S+\s+\(} $line -> name]} {
            continue
        }
        if {[dict exists $swapped $name]} {
            lassign [dict get $swapped $name] vt target
            regexp {^(.*_ASAP7_75t_)} [get_property [get_cells $name] ref_name] -> stem
            replace_cell [get_cells $name] ${stem}$vt
            dict unset swapped $name
        }
    }
}
part_copies

# Each gap takes its neighbours' implant again
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

set counts [dict create]
set channel [open $results/reports/9_route_vt.txt w]
puts $channel "# cells swapped to a higher Vt on the routed level, from and to"
dict for {name change} $swapped {
    puts $channel "$name [join $change { }]"
    dict incr counts [join $change ->]
}
close $channel
puts "Vt recovery: [dict size $swapped] of [llength $candidates] cells swapped, $counts"

# ------------------------------------------------------------ outputs
save_stage 9_route
write_def $results/9_route.def
write_verilog $results/9_route.v

read_constraints [list routed_parasitics $results/reports/9_route.spef]
stage_reports 9_route
if {$::env(LEVEL) eq "rgm_top"} {
    balance_report $results/reports/9_route_balance.txt
}
