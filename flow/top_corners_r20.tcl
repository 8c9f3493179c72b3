# ============================================================================
# top_corners_r20.tcl: release 2.0 clock balance with memory gates
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]

# ------------------------------------------------------------ gates
# Each memory clock pin hangs on a gate of its own inside the memory
# wrapper, and the clock dividers' two gates sit in u_clocks
proc gate_driving {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return $cell
        }
    }
    return ""
}

proc memory_gates {} {
    set gates {}
    foreach pin [memory_clock_pins] {
        set gate [gate_driving $pin]
        if {$gate ne ""} {
            lappend gates [list $gate $pin]
        }
    }
    return $gates
}

proc divider_gate_pins {} {
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ ICG*"] {
        if {[string match u_clocks.* [get_full_name $cell]]} {
            lappend pins [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
        }
    }
    return $pins
}

# Grid-bank clock pins, measured for the balance, and the pins that join
# the memory tree: each bank's gate where it has one
proc memory_sink_pins {} {
    set pins {}
    foreach inst [get_cells -filter "ref_name == $::grid_macro"] {
        foreach pin [get_pins -of_objects $inst -filter "name == clk"] {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc memory_tree_pins {} {
    set pins {}
    foreach pin [memory_sink_pins] {
        set gate [gate_driving [get_pins $pin]]
        if {$gate eq ""} {
            lappend pins $pin
        } else {
            lappend pins [get_full_name [get_pins -of_objects $gate -filter "name == CLK"]]
        }
    }
    return $pins
}

# ------------------------------------------------------------ root delays
# The second pass of the tree stage first takes out delay cells of the
# first pass from a root whose tree now stands late, because the lanes'
# mean moves when the chains are legalized. Release 1.1 kept one cell at
# the divider root that way and clocked clk_div4 36 ps late at SS.
proc undelay_root {name measure} {
    global target balance_tolerance
    set removed 0
    set cells [lsort -decreasing -dictionary [lmap cell [get_cells -quiet ${name}_delay_0_*] {get_full_name $cell}]]
    foreach cell $cells {
        set now [eval $measure]
        if {$now eq "" || $now <= $target + $balance_tolerance} {
            break
        }
        remove_buffers $cell
        eval $::balance_parasitics
        incr removed
    }
    if {[llength $cells] > 0} {
        puts [format "%s: %d of %d first-pass delay cells taken out, mean %.1f ps against %.1f ps" \
            $name $removed [llength $cells] [eval $measure] $target]
    }
}

proc delay_trees {} {
    global target balance_offset delay_pass
    set core_root [[[[ord::get_db_block] findITerm [lindex [net_loads_named lane_clock_root] 0]] getNet] getName]
    set memory_pins [memory_sink_pins]
    set memory_measure [list arrival_mean $memory_pins]
    set divider_measure {tcl::mathfunc::max [group_mean clk_div2] [group_mean clk_div4]}

    # Every tree to the lanes. The memory tree may stay late by about its
    # gates' delay: the trees are never made earlier.
    set target [expr {[lane_register_mean] + $balance_offset}]
    if {$delay_pass == 1} {
        undelay_root clk_core {group_mean clk_core}
        undelay_root memory $memory_measure
        undelay_root divider $divider_measure
        foreach clock {clk_div2 clk_div4 clk_fh} {
            undelay_root $clock [list group_mean $clock]
        }
    }
    delay_root $core_root [except register_clock_root clk_core_delay] {group_mean clk_core} clk_core
    delay_root $core_root [except memory_clock_root memory_delay] $memory_measure memory
    delay_root $core_root [except divider_clock_root divider_delay] $divider_measure divider
    foreach clock {clk_div2 clk_div4 clk_fh} {
        delay_root [clock_root_net $clock] {} [list group_mean $clock] $clock
    }
}
