# ============================================================================
# corners.tcl: two-corner sessions for clock tree and routing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir report.tcl]

# ------------------------------------------------------------ corners
# Setup is repaired at SS and hold at FF, so both corners stay loaded from
# the clock tree on. Hand-off views are written one corner a session.
set repair_corners {SS FF}

proc read_corners {} {
    global tech_lef cell_lefs macro_names lef_dir repair_corners
    define_corners {*}$repair_corners
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_names {
        read_lef $lef_dir/$macro.lef
    }
    foreach corner $repair_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach {lef lib} [block_views $corner] {
            if {$corner eq [lindex $repair_corners 0]} {
                read_lef $lef
            }
            read_liberty -corner $corner $lib
        }
    }
}

# The SDC is read after the tree with clock_tree_built set, so that the port
# budgets count from the registers' mean clock arrival. The wires must be
# known when it is read, or the reference register of the budgets is picked
# from cell delays alone. They are set again after it, because the SDC's
# loads are timed wrongly until then.
proc read_constraints {parasitics} {
    global platform dont_use clock_wire_layer
    set ::clock_tree_built 1
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    {*}$parasitics
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_dont_use $dont_use
    {*}$parasitics
}

# ------------------------------------------------------------ copied inputs
# Registers that hold copies of one signal switch together, and so do the
# gates that they feed. The timer slows such gates only where it can see
# that the copies share a source, so a level whose ports are driven so from
# above names those registers (copy_registers) and a late derate
# (copy_derate), and repair meets its paths with the gates so derated.
proc copy_cone {patterns} {
    set cells {}
    set seen [dict create]
    set queue {}
    foreach register [get_cells $patterns] {
        lappend queue {*}[get_pins -of_objects $register -filter "direction == output"]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -quiet -of_objects $load]
            if {$cell eq "" || [dict exists $seen [get_full_name $cell]]} {
                continue
            }
            dict set seen [get_full_name $cell] 1
            if {[llength [get_pins -of_objects $cell -filter is_register_clock]] > 0
                || [get_property $cell is_macro]} {
                continue
            }
            lappend cells $cell
            lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    return $cells
}

proc derate_copies {} {
    global copy_registers copy_derate
    if {![info exists copy_registers]} {
        return
    }
    set cells [copy_cone $copy_registers]
    set_timing_derate -late -cell_delay $copy_derate $cells
    puts "Copied inputs: [llength $cells] gates derated to $copy_derate late"
}

# A level that knows how its ports are driven from above (copy_ports_file,
# from the parent's netlist) meets its setup as the parent's timer will read
# it. The loads of each group of pins on one net of the parent move to the
# first pin's net, and the pins that the parent ties are held at their
# constants, so that the timer adds its term for inputs that switch together
# exactly where it does at the parent. Hold is repaired with the level's own
# pins, since a held pin would hide the hold paths from it, and the loads
# move back before the database is saved.
set joined_copies {}
set held_copies   {}

proc join_copies {} {
    global copy_ports_file joined_copies held_copies
    if {![info exists copy_ports_file] || [llength $joined_copies] + [llength $held_copies] > 0} {
        return
    }
    source $copy_ports_file
    foreach group $copy_ports {
        set source [get_nets -of_objects [get_ports [lindex $group 0]]]
        foreach port [lrange $group 1 end] {
            set net [get_nets -of_objects [get_ports $port]]
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend joined_copies [list [get_full_name $net] [get_full_name $load] [get_full_name $source]]
                disconnect_pin $net $load
                connect_pin $source $load
            }
        }
        set_dont_touch $source
    }
    foreach {port value} $copy_constants {
        set_case_analysis $value [get_ports $port]
        lappend held_copies $port
    }
    puts "Copied inputs: [llength $joined_copies] loads of [llength $copy_ports] groups joined,\
        [llength $held_copies] tied pins held"
}

proc part_copies {} {
    global joined_copies held_copies
    foreach port $held_copies {
        unset_case_analysis [get_ports $port]
    }
    set sources [lsort -unique [lmap entry $joined_copies {lindex $entry 2}]]
    foreach source_name $sources {
        unset_dont_touch [get_nets $source_name]
    }
    foreach entry $joined_copies {
        lassign $entry net_name load_name source_name
        set load [get_pins $load_name]
        set source [get_nets $source_name]
        if {[get_full_name [get_nets -of_objects $load]] ne $source_name} {
            error "copied input $load_name left $source_name during repair"
        }
        disconnect_pin $source $load
        connect_pin [get_nets $net_name] $load
    }
    if {[llength $joined_copies] + [llength $held_copies] > 0} {
        puts "Copied inputs: [llength $joined_copies] loads parted again, [llength $held_copies] pins free"
    }
    set joined_copies {}
    set held_copies {}
}

proc time_copies {} {
    derate_copies
    join_copies
}

# Routed metal is extracted and handed to the timer through a SPEF file
proc routed_parasitics {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc open_corners {stage parasitics} {
    global results
    read_corners
    read_db $results/$stage.odb
    read_constraints $parasitics
}

# ------------------------------------------------------------ ports
# Repair resizes the port buffers where their paths need it
set port_buffer       BUFx2_ASAP7_75t_R

# ------------------------------------------------------------ clock tree
# Clock wires are estimated on M5, where the tree is routed, rather than by
# the platform's blend of layers, which is about 2.7 times as resistive.
# SLVT buffers take about 25 ps off the insertion delay and cut the hold
# buffers that repair adds after the tree.
set clock_wire_layer  M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_layers      {M4 M6}

# ------------------------------------------------------------ repair
# Hold is repaired at the tree with a small margin and again on global
# routes with a larger one, where the wires are closer to the final ones.
set setup_margin       10
set tree_hold_margin   5
if {![info exists route_hold_margin]} {
    set route_hold_margin 10
}

# ------------------------------------------------------------ routing
# M1 carries the cells' pins and rails, so signal routing starts on M2
set route_layers      {M2 M6}

# Share of each layer's capacity held back from global routing. M2 to M4
# hold back less than the platform's 0.25, because the 414 pins of the
# memory edge crowd them there, and 0.25 left a few edges over capacity.
set route_adjustments {M2 0.20 M3 0.20 M4 0.20 M5 0.25 M6 0.25}
# Fillers of every Vt, so that each gap takes its neighbours' implant
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc routing_layers {} {
    global route_layers clock_layers route_adjustments
    set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
    foreach {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

# ------------------------------------------------------------ reports
# Worst slack, total negative slack and failing count of each corner and check
proc corner_summary {stage} {
    global results repair_corners
    file mkdir $results/reports
    set path $results/reports/${stage}_summary.txt
    set channel [open $path w]
    puts $channel [format "%-8s %-6s %10s %12s %8s" corner check wns_ps tns_ps failing]
    foreach corner $repair_corners {
        foreach {check path_delay} {setup max hold min} {
            lassign [scene_slacks $corner $path_delay] worst total count
            puts $channel [format "%-8s %-6s %10s %12.1f %8d" $corner $check $worst $total $count]
        }
    }
    close $channel
    puts [read_file $path]
}

proc scene_slacks {corner path_delay} {
    utl::redirectStringBegin
    report_checks -corner $corner -path_delay $path_delay -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 2
    set text [utl::redirectStringEnd]
    set worst ""
    set total 0.0
    set count 0
    foreach line [split $text \n] {
        if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
    }
    return [list $worst $total $count]
}

proc clock_reports {stage} {
    global results repair_corners
    set prefix $results/reports/$stage
    set channel [open ${prefix}_clock.txt w]
    foreach corner $repair_corners {
        utl::redirectStringBegin
        report_clock_latency -corner $corner -digits 1
        report_clock_skew -corner $corner -digits 1
        report_clock_skew -hold -corner $corner -digits 1
        puts $channel "Corner $corner\n[utl::redirectStringEnd]"
    }
    close $channel
    puts [read_file ${prefix}_clock.txt]
}

proc stage_reports {stage} {
    global results
    set prefix $results/reports/$stage
    report_checks -corner SS -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup.rpt
    report_checks -corner FF -path_delay min -group_path_count 20 -format full_clock_expanded \
        -digits 1 > ${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
    report_cell_usage -verbose > ${prefix}_cells.rpt
    report_design_area > ${prefix}_area.rpt
    corner_summary $stage
    clock_reports $stage
}
