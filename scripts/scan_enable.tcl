# ============================================================================
# scan_enable.tcl: scan_en transition at scan and gate enables
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_open.tcl]

# ------------------------------------------------------------ scan_en free
# The shift SDC holds scan_en at 1. The hold is taken off, and scan_en gets
# the chain budget against clk_scan, because the tester drives it with the
# scan inputs. The late budget can only grow here, to show a failing run.
foreach name {scan chain_budget} {
    if {![info exists $name]} {
        error "$::env(FLAT_SDC) sets no $name"
    }
}
set extra_ps $::env(SCAN_ENABLE_EXTRA_PS)
if {![string is double -strict $extra_ps] || $extra_ps < 0} {
    error "SCAN_ENABLE_EXTRA_PS must be 0 or more, not '$extra_ps'"
}
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay {*}$scan -max [expr {$chain_budget + $extra_ps}] $scan_enable
set_input_delay {*}$scan -min 0 $scan_enable
figure "scan_en late budget" [format %.1f [expr {$chain_budget + $extra_ps}]] ps "" info
figure "scan_en early budget" 0.0 ps "" info

# ------------------------------------------------------------ enable pins
# SE of every scan flop and the test enable (SE) of every clock gate
set kinds {flop SDFH* gate ICG*}
foreach {kind pattern} $kinds {
    set cells($kind) [get_cells -hier -filter "ref_name =~ $pattern"]
    set pins($kind)  [get_pins -of_objects $cells($kind) -filter "name == SE"]
}

# The router's timer ends a walk from a port at the pins of a block
# instance, and at the top it found none of the lanes' enables. A walk from
# the nets of every pin found goes on into the blocks, so it is repeated
# until it finds no more.
proc endpoints_from {port trace} {
    set pins [get_fanout -from $port -trace_arcs $trace]
    while 1 {
        set nets [get_nets -quiet -of_objects $pins]
        set more [get_fanout -from [concat $port $nets] -trace_arcs $trace]
        if {[llength $more] <= [llength $pins]} {
            break
        }
        set pins $more
    }
    return [get_fanout -from [concat $port $nets] -trace_arcs $trace -endpoints_only]
}

# Endpoints that scan_en reaches, and those of the ports that the mode holds
set reached [dict create]
foreach pin [endpoints_from $scan_enable timing] {
    dict set reached [get_full_name $pin] 1
}
set held [dict create]
foreach port $::env(SCAN_ENABLE_HELD) {
    foreach pin [endpoints_from [get_ports $port] all] {
        dict set held [get_full_name $pin] $port
    }
}

# A pin on a tie cell's net belongs to a spare whose clock is tied too,
# so it has no clock and no timing check
proc on_tie {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $drivers] == 1
                  && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
}

set enable_names [dict create]
foreach {kind pattern} $kinds {
    set timed($kind) {}
    set held_names($kind) {}
    set tied($kind) {}
    set lost($kind) {}
    foreach pin $pins($kind) {
        set name [get_full_name $pin]
        dict set enable_names $name $kind
        set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
        if {[dict exists $reached $name]} {
            lappend timed($kind) $pin
        } elseif {[dict exists $held $name]} {
            lappend held_names($kind) "$name ([dict get $held $name])"
        } elseif {[on_tie $pin] && $clock ne "" && [on_tie $clock]} {
            lappend tied($kind) $name
        } else {
            lappend lost($kind) $name
        }
    }
}
set other_endpoints [llength [lmap name [dict keys $reached] {
    if {[dict exists $enable_names $name]} continue
    set name
}]]

# ------------------------------------------------------------ counts
set titles {flop "scan flop SE" gate "clock gate TE"}
foreach {kind pattern} $kinds {
    set title [dict get $titles $kind]
    set cell_count [llength $cells($kind)]
    set timed_count [llength $timed($kind)]
    set held_count [llength $held_names($kind)]
    figure "$pattern cells in the netlist" $cell_count "" "" info
    figure "$title pins" [llength $pins($kind)] "" "= $cell_count" \
        [expr {[llength $pins($kind)] == $cell_count ? "pass" : "miss"}]
    figure "$title reached by scan_en" $timed_count "" "" info
    if {$held_count > 0} {
        figure "$title held by [join $::env(SCAN_ENABLE_HELD) {, }]" $held_count "" "" info
    }
    figure "$title of spares, pin and clock on a tie" [llength $tied($kind)] "" "" info
    figure "$title reached by neither" [llength $lost($kind)] "" "= 0" \
        [expr {[llength $lost($kind)] == 0 ? "pass" : "miss"}]
    if {$cell_count == 0} {
        figure "$pattern cells found" 0 "" "> 0" miss
    }
}
figure "other endpoints of scan_en" $other_endpoints "" "" info

foreach {kind pattern} $kinds {
    foreach entry $held_names($kind) {
        puts [format "%-9s %-6s %-3s held     %s" $level $mode $corner $entry]
    }
    foreach name [lrange $lost($kind) 0 19] {
        puts [format "%-9s %-6s %-3s lost     %s" $level $mode $corner $name]
    }
}

# ------------------------------------------------------------ slack of each pin
# One row of the end report per pin, with the check's required time, the
# arrival and the slack
proc enable_rows {pins path_delay} {
    global scan_enable
    if {$pins eq ""} {
        return {}
    }
    utl::redirectStringBegin
    report_checks -from $scan_enable -to $pins -path_delay $path_delay -format end \
        -group_path_count 100000000 -endpoint_path_count 1 -digits 3 -no_line_splits
    set text [utl::redirectStringEnd]
    set rows [dict create]
    set number {(-?[0-9]+\.[0-9]+)}
    foreach line [split $text \n] {
        if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} {
            continue
        }
        if {![regexp "^(\\S+) \\(\\S+\\)\\s+$number\\s+$number\\s+$number \\((MET|VIOLATED)\\)\\s*\$" \
                  $line -> name required arrival slack]} {
            error "cannot read the end report line '$line'"
        }
        if {![dict exists $rows $name] || $slack < [lindex [dict get $rows $name] 1]} {
            dict set rows $name [list $arrival $slack]
        }
    }
    return $rows
}

# Module of a pin: the block instance at the top, else the first part of
# the flat name without its index
proc group_of {name} {
    set parts [split $name /]
    if {[llength $parts] > 2} {
        return [lindex $parts 0]
    }
    set first [lindex [split [lindex $parts 0] .] 0]
    if {$first eq [lindex $parts 0]} {
        return "(level)"
    }
    return [regsub -all {\[[0-9]+\]} $first ""]
}

set judged {}
if {$corner in $::env(FLAT_SETUP_CORNERS)} {
    lappend judged setup
}
if {$corner in $::env(FLAT_HOLD_CORNERS)} {
    lappend judged hold
}
if {$judged eq ""} {
    error "corner $corner judges neither setup nor hold"
}

foreach {check path_delay arrival_name worst_word} {setup max latest max hold min earliest min} {
    set is_judged [expr {$check in $judged}]
    set limit_text [expr {$is_judged ? ">= 0" : ""}]
    set port_arrival [tcl::mathfunc::$worst_word \
        [get_property $scan_enable arrival_${path_delay}_rise] [get_property $scan_enable arrival_${path_delay}_fall]]
    figure "scan_en $arrival_name arrival at the port" [format %.1f $port_arrival] ps "" info
    set rows_of_kind {}
    foreach {kind pattern} $kinds {
        set title [dict get $titles $kind]
        set rows [enable_rows $timed($kind) $path_delay]

        # A reached pin without a row has no check against clk_scan
        set unconstrained [expr {[llength $timed($kind)] - [dict size $rows]}]
        figure "$title $check unconstrained" $unconstrained "" "= 0" [expr {$unconstrained == 0 ? "pass" : "miss"}]
        if {[dict size $rows] == 0} {
            if {[llength $timed($kind)] > 0 && $is_judged} {
                figure "$title $check slack" none ps $limit_text miss
            }
            continue
        }

        set arrivals [lmap {name row} $rows {lindex $row 0}]
        set slacks   [lmap {name row} $rows {lindex $row 1}]
        set worst_slack [tcl::mathfunc::min {*}$slacks]
        set failing 0
        foreach slack $slacks {
            if {$slack < 0} {
                incr failing
            }
        }
        set verdict [expr {$is_judged ? ($worst_slack < 0 ? "miss" : "pass") : "info"}]
        figure "$title $arrival_name arrival" \
            [format %.1f [tcl::mathfunc::$worst_word {*}$arrivals]] ps "" info
        figure "$title $check wns" [format %.1f $worst_slack] ps $limit_text $verdict
        figure "$title $check failing pins" $failing "" [expr {$is_judged ? "= 0" : ""}] \
            [expr {$is_judged ? ($failing == 0 ? "pass" : "miss") : "info"}]
        dict set rows_of_kind $kind $rows
    }
    if {!$is_judged} {
        continue
    }

    # Worst pins of each kind
    puts [format "%-9s %-6s %-3s %-5s %10s %10s  %s" $level $mode $corner kind arrival slack "worst $check pins"]
    dict for {kind rows} $rows_of_kind {
        set ranked [lsort -real -index 2 [lmap {name row} $rows {list $name {*}$row}]]
        foreach entry [lrange $ranked 0 4] {
            lassign $entry name arrival slack
            puts [format "%-9s %-6s %-3s %-5s %10.1f %10.1f  %s" $level $mode $corner $kind $arrival $slack $name]
        }
    }

    # Each module's SE and TE pins, their outer arrival and worst slack
    set groups [dict create]
    dict for {kind rows} $rows_of_kind {
        dict for {name row} $rows {
            lassign $row arrival slack
            set group [group_of $name]
            dict update groups $group entry {
                if {![info exists entry]} {
                    set entry [dict create flop 0 gate 0 arrival $arrival slack $slack]
                }
                dict incr entry $kind
                dict set entry arrival [tcl::mathfunc::$worst_word $arrival [dict get $entry arrival]]
                dict set entry slack [tcl::mathfunc::min $slack [dict get $entry slack]]
            }
        }
    }
    puts [format "%-9s %-6s %-3s %-20s %6s %6s %10s %10s" $level $mode $corner module SE TE $arrival_name "$check wns"]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set entry [dict get $groups $group]
        puts [format "%-9s %-6s %-3s %-20s %6d %6d %10.1f %10.1f" $level $mode $corner $group \
            [dict get $entry flop] [dict get $entry gate] [dict get $entry arrival] [dict get $entry slack]]
    }
}

finish "scan enable"
