# ============================================================================
# eco_shift_hold.tcl: shift-mode hold of the ECO's new ends
# ============================================================================

# The ECO repairs in the functional mode only. This stage times the routed
# ECO in shift and pads, in front of their pins, the new ends that miss
# hold there, then routes the pads and writes the top's outputs.
source [file join [file dirname [info script]] top_corners.tcl]
set ::env(SDC) $::env(SHIFT_SDC)
read_corners
read_db $results/9_eco.odb
routing_layers
file mkdir $results/reports

set block [ord::get_db_block]

# Ends fed by the ECO's cells and ports. An output port keeps a wider
# margin, because flat timing reads the clock mean that its budget counts
# from up to 20 ps away from the lanes' views here.
set shift_hold_margin 8.0
set port_hold_margin  25.0
set hold_rounds       4

set eco_cells [dict create]
set eco_ports [dict create]
set channel [open $results/eco_changes.txt]
foreach line [split [read $channel] \n] {
    lassign $line kind name
    switch $kind {
        added { dict set eco_cells $name 1 }
        port  { dict set eco_ports $name 1 }
    }
}
close $channel

set start_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list [$inst getPlacementStatus] [concat [$inst getLocation] [$inst getOrient]]]
    }
}
remove_fillers
global_route -start_incremental
read_constraints [list routed_parasitics $results/reports/9_eco_shift.spef]

proc eco_end {pin} {
    global block eco_cells eco_ports
    set name [string map {\\ {}} $pin]
    if {[dict exists $eco_ports $name]} {
        return port
    }
    set inst [lindex [split $name /] 0]
    foreach candidate [list $inst [string map {[ \\[ ] \\]} $inst]] {
        if {[dict exists $eco_cells $candidate]} {
            return cell
        }
    }
    return ""
}

proc hold_misses {} {
    global shift_hold_margin port_hold_margin
    utl::redirectStringBegin
    report_checks -corner FF -path_delay min -format end -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $port_hold_margin -digits 2
    set text [utl::redirectStringEnd]
    set misses {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
            continue
        }
        set kind [eco_end $pin]
        if {($kind eq "port" && $slack < $port_hold_margin) || ($kind eq "cell" && $slack < $shift_hold_margin)} {
            lappend misses [list $pin $slack]
        }
    }
    return $misses
}

set padded 0
set touched [dict create]
for {set round 0} {$round < $hold_rounds} {incr round} {
    set misses [hold_misses]
    puts "ECO shift hold round $round: [llength $misses] new ends to pad [lrange $misses 0 5]"
    if {[llength $misses] == 0} {
        break
    }
    foreach miss $misses {
        set pin [lindex $miss 0]
        if {[get_ports -quiet $pin] ne ""} {
            set net [get_nets -of_objects [get_ports $pin]]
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
            -buffer_name eco_shift_hold_$padded -net_name eco_shift_hold_net_$padded
        dict set touched eco_shift_hold_net_$padded 1
        incr padded
    }
    estimate_parasitics -placement
}
puts "ECO: $padded delay cells for hold in shift"

# Only the pads move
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
            error "ECO: $name moved"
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
detailed_route -output_drc $results/reports/9_route_drc.rpt -verbose 1

filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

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

# ------------------------------------------------------------ outputs
set channel [open $results/eco_shift_pads.txt w]
puts $channel "# shift-mode hold pads of the ECO and the nets they cut"
foreach inst [$block getInsts] {
    if {[string match eco_shift_hold_* [$inst getName]]} {
        puts $channel "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name [lsort [dict keys $touched]] {
    puts $channel "rerouted $name"
}
close $channel

save_stage 9_route
write_def $results/9_route.def
write_verilog $results/9_route.v

# Both modes' summaries on the extracted metal
read_constraints [list routed_parasitics $results/reports/9_route.spef]
corner_summary 9_route_shift
if {$drc_count > 0 || [llength $unrouted] > 0} {
    error "$drc_count router violations and [llength $unrouted] nets without wires in the ECO's top"
}
