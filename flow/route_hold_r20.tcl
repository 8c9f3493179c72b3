# ============================================================================
# route_hold_r20.tcl: routed hold ends padded to the flow's margin
# ============================================================================

# Detailed routing takes a few ps of hold from the global-route repair at
# FF. Each functional end left under the routed margin at FF or SS gets a
# delay cell in front of its pin, where its setup slack at SS allows, and
# only the pads and their nets are placed and routed again.
set flow_dir [file dirname [info script]]
if {$::env(LEVEL) eq "rgm_top"} {
    source [file join $flow_dir top_corners_r20.tcl]
} else {
    source [file join $flow_dir corners.tcl]
    set delay_buffer BUFx2_ASAP7_75t_R

    proc pin_location {pin} {
        set block [ord::get_db_block]
        set dbu   [$block getDefUnits]
        lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
read_corners
read_db $results/9_route.odb
routing_layers
file mkdir $results/reports

set block [ord::get_db_block]
set pad_setup_floor 40.0
set hold_rounds     3

set start_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list [$inst getPlacementStatus] [concat [$inst getLocation] [$inst getOrient]]]
    }
}
remove_fillers
global_route -start_incremental
read_constraints [list routed_parasitics $results/reports/9_route_hold.spef]

# ------------------------------------------------------------ ends under the margin
proc hold_misses {corner} {
    global route_hold_margin
    utl::redirectStringBegin
    report_checks -corner $corner -path_delay min -format end -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $route_hold_margin -digits 2
    set text [utl::redirectStringEnd]
    set misses [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
            dict set misses $pin $slack
        }
    }
    return $misses
}

proc setup_slack {pin} {
    utl::redirectStringBegin
    if {[get_ports -quiet $pin] ne ""} {
        report_checks -corner SS -path_delay max -to [get_ports $pin] -format end -digits 2
    } else {
        report_checks -corner SS -path_delay max -to [get_pins $pin] -format end -digits 2
    }
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            return $slack
        }
    }
    return ""
}

set padded 0
set kept {}
set touched [dict create]
for {set round 0} {$round < $hold_rounds} {incr round} {
    set misses [hold_misses FF]
    dict for {pin slack} [hold_misses SS] {
        if {![dict exists $misses $pin] || [dict get $misses $pin] > $slack} {
            dict set misses $pin $slack
        }
    }
    puts "Routed hold round $round: [dict size $misses] ends under $route_hold_margin ps"
    if {[dict size $misses] == 0} {
        break
    }
    set kept {}
    set added 0
    dict for {pin slack} $misses {
        set setup [setup_slack $pin]
        if {$setup eq "" || $setup < $pad_setup_floor} {
            lappend kept [list $pin $slack $setup]
            continue
        }
        if {[get_ports -quiet $pin] ne ""} {
            set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
            set location [list [expr {double([$box xMin]) / [$block getDefUnits]}] \
                               [expr {double([$box yMin]) / [$block getDefUnits]}]]
            set loads [get_ports $pin]
        } else {
            set location [pin_location [get_pins $pin]]
            set loads [get_pins $pin]
        }
        dict set touched [get_full_name [get_nets -of_objects $loads]] 1
        insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location $location \
            -buffer_name route_hold_$padded -net_name route_hold_net_$padded
        dict set touched route_hold_net_$padded 1
        incr padded
        incr added
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "Routed hold: $padded delay cells, [llength $kept] ends kept for their setup slack"

# ------------------------------------------------------------ place and route the pads
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        lassign [dict get $start_places $name] status place
        $inst setPlacementStatus $status
        if {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
            error "routed hold: $name moved"
        }
    }
}

foreach name [dict keys $touched] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/9_route_hold_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------ router checks
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set drc_report $results/reports/9_route_drc_final.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
    error "the router's check wrote no report"
}
set channel [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Router violations after fill: $drc_count, nets without wires: [llength $unrouted]"
if {$drc_count > 0 || [llength $unrouted] > 0} {
    error "$drc_count router violations and [llength $unrouted] nets without wires after the routed hold pads"
}

# ------------------------------------------------------------ outputs
set channel [open $results/reports/9_route_hold.txt w]
puts $channel "# routed hold pads, the nets they cut, and ends kept under the margin"
foreach inst [$block getInsts] {
    if {[string match route_hold_* [$inst getName]]} {
        puts $channel "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name [lsort [dict keys $touched]] {
    puts $channel "rerouted $name"
}
foreach end $kept {
    puts $channel "kept [join $end { }]"
}
close $channel

save_stage 9_route
write_def $results/9_route.def
write_verilog $results/9_route.v

read_constraints [list routed_parasitics $results/reports/9_route.spef]
stage_reports 9_route
if {$::env(LEVEL) eq "rgm_top"} {
    balance_report $results/reports/9_route_balance.txt
}

# ------------------------------------------------------------ gate enables
# Setup of every clock gate's enable at SS and its hold at FF, against the
# gate's own clock pin, which stands ahead of the pins it clocks
proc end_slack {pin corner path_delay} {
    utl::redirectStringBegin
    report_checks -corner $corner -path_delay $path_delay -to $pin -format end -digits 1
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            return $slack
        }
    }
    return "untimed"
}

set channel [open $results/reports/9_route_gate_enables.txt w]
puts $channel [format "%-52s %10s %10s %6s" gate setup_SS hold_FF loads]
set rows {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $cell -filter "name == ENA"]
    set output [get_pins -of_objects $cell -filter "name == GCLK"]
    set loads [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    lappend rows [format "%-52s %10s %10s %6d" [get_full_name $cell] [end_slack $enable SS max] [end_slack $enable FF min] $loads]
}
puts $channel [join [lsort $rows] \n]
close $channel
