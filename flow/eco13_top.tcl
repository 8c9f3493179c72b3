# ============================================================================
# eco13_top.tcl: power recovery ECO on the routed top
# ============================================================================

# The plan's buffers take their new masters in place, before the router's
# incremental session opens, since the session takes the wires off every
# net whose pins change in it. The pads then come out. No cell of the start
# moves. The nets that a removed pad joined, and the nets whose vias no
# longer land on a resized buffer's pin, are routed again. Hold is then
# timed at FF on the extracted wires, and an end that misses gets one delay
# cell back.
source [file join [file dirname [info script]] top_corners.tcl]
set repair_corners {FF}
read_corners
read_db $::env(ECO13_START)
routing_layers
file mkdir $results/reports

set block [ord::get_db_block]
set db    [ord::get_db]

set start_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
}

proc moved_cells {} {
    global block start_places
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    return $moved
}

# ------------------------------------------------------------ plan
set removed {}
set resizes {}
set reroutes {}
set channel [open $::env(ECO13_PLAN)]
foreach line [split [read $channel] \n] {
    switch [lindex $line 0] {
        remove  { lappend removed [lindex $line 1] }
        resize  { lappend resizes [lrange $line 1 3] }
        reroute { lappend reroutes [lindex $line 1] }
    }
}
close $channel
puts "ECO13: plan of [llength $removed] pads to remove, [llength $resizes] buffers to size and [llength $reroutes] of their nets to route"

# ------------------------------------------------------------ sizes
foreach resize $resizes {
    lassign $resize name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO13: no cell $name"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "ECO13: $name is [[$inst getMaster] getName], the plan says $old"
    }
    replace_cell [get_cells $name] $new
}
puts "ECO13: [llength $resizes] buffers sized"

global_route -start_incremental
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
    }
}
remove_fillers

set touched [dict create]
foreach name $reroutes {
    dict set touched $name 1
}

# ------------------------------------------------------------ pads
# Each chain of removed pads leaves one net from the driver to the end
set ends {}
foreach name $removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO13: no pad $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $inst && [$other isInputSignal]
                    && [lsearch -exact $removed [[$other getInst] getName]] < 0} {
                    lappend ends [list [[$other getInst] getName] [[$other getMTerm] getName]]
                }
            }
        }
    }
}
if {[llength $removed] > 0} {
    remove_buffers {*}$removed
}
foreach end $ends {
    lassign $end inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict set touched [$net getName] 1
}
puts "ECO13: [llength $removed] pads removed at [llength $ends] pins"

if {[llength [moved_cells]] > 0} {
    error "ECO13: cells of the start moved: [lrange [moved_cells] 0 9]"
}

# ------------------------------------------------------------ route
proc reroute {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}
puts "ECO13: [reroute [dict keys $touched]] nets to route"
global_route -end_incremental
detailed_route -output_drc $results/reports/9_eco_drc.rpt -verbose 1

# ------------------------------------------------------------ hold at FF
# The ends of removed pads are timed on the extracted wires. One that
# misses gets a delay cell back in front of its pin.
read_constraints [list routed_parasitics $results/reports/9_eco_ff.spef]
set added {}
set end_pins [lsort -unique [lmap end $ends {join $end /}]]
foreach pin $end_pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < 0.0} {
        set name eco13_hold_[llength $added]
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pin] \
            -location [pin_location [get_pins $pin]] -buffer_name $name -net_name ${name}_net
        lappend added $name
        dict set touched ${name}_net 1
        dict set touched [get_full_name [get_nets -of_objects [get_pins $name/A]]] 1
    }
}
puts "ECO13: [llength $added] ends missed hold at FF and took a delay cell"
if {[llength $added] > 0} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    if {[llength [moved_cells]] > 0} {
        error "ECO13: cells of the start moved: [lrange [moved_cells] 0 9]"
    }
    global_route -start_incremental
    reroute [lmap name $added {get_full_name [get_nets -of_objects [get_pins $name/A]]}]
    reroute [lmap name $added {string cat $name _net}]
    global_route -end_incremental
    detailed_route -output_drc $results/reports/9_eco_drc_pads.rpt -verbose 1
}

# ------------------------------------------------------------ fill and checks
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
set channel [open $results/eco_changes.txt w]
puts $channel "# cells and nets of the power recovery ECO against its start database"
foreach name [lsort $removed] {
    puts $channel "removed $name"
}
foreach resize [lsort -index 0 $resizes] {
    puts $channel "resized [join $resize { }]"
}
foreach name $added {
    puts $channel "added $name $delay_buffer"
}
puts $channel "fill $fill_count fillers removed and placed again"
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel "rerouted $name"
    }
}
close $channel

save_stage 9_route
write_def $results/9_route.def
write_verilog $results/9_route.v
read_constraints [list routed_parasitics $results/reports/9_route.spef]
corner_summary 9_route
if {$drc_count > 0 || [llength $unrouted] > 0} {
    error "$drc_count router violations and [llength $unrouted] nets without wires in the ECO's top"
}
