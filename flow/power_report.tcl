# ============================================================================
# power_report.tcl: instance power of a routed level at one corner
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
set corner $::env(CORNER)

read_kit $corner
read_db $::env(POWER_ODB)

# A planned ECO, applied in memory on the routed wires, for its predicted
# power: pads are taken out and buffers take their new size
if {[info exists ::env(POWER_PLAN)] && $::env(POWER_PLAN) ne ""} {
    set removed {}
    set resized 0
    set channel [open $::env(POWER_PLAN)]
    foreach line [split [read $channel] \n] {
        switch [lindex $line 0] {
            remove { lappend removed [lindex $line 1] }
            resize {
                replace_cell [get_cells [lindex $line 1]] [lindex $line 3]
                incr resized
            }
        }
    }
    close $channel
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
    }
    puts "POWER plan: [llength $removed] pads removed, $resized buffers resized"
}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------ clock network
# A pin that a clock reaches as a clock is on the clock network, and an
# instance whose output is on it belongs to the network
set clock_insts [dict create]
set clock_pins  [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0} {
        dict set clock_pins [string map {\\ {} / .} [get_full_name $pin]] 1
        if {[get_property $pin direction] eq "output"} {
            dict set clock_insts [get_full_name [get_property $pin instance]] 1
        }
    }
}

# ------------------------------------------------------------ activity
# The workload's toggle rates and duty cycles, one entry a pin, from the
# simulation that the sign-off power figure was computed with. The file
# sets them through two setters, given here in the tool's own command, with
# densities converted from transitions a second to transitions a ns. With
# POWER_CLOCK_ONLY the data pins are held, and what is left is the clock
# network and the power that the clock alone draws at register and macro
# clock pins.
set clock_only $::env(POWER_CLOCK_ONLY)
set held 0
namespace eval ::so {}
set_cmd_units -time ns
proc ::sta::set_power_pin_activity {pin density duty} {
    global clock_only clock_pins held
    if {$clock_only && ![dict exists $clock_pins [string map {\\ {} / .} [get_full_name $pin]]]} {
        set density 0
        incr held
    }
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    global clock_only held
    if {$clock_only && [llength [get_property $port clocks]] == 0} {
        set density 0
        incr held
    }
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(POWER_ACTIVITY)

# ------------------------------------------------------------ report
set table [open $::env(POWER_OUT).tmp w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock"
set unset 0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[$inst liberty_cell] ne "NULL"} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"
                && [lindex [get_property $pin activity] 2] ni {user clock}} {
                if {[incr unset] <= 10} {
                    puts "POWER no workload activity at [get_full_name $pin]"
                }
            }
        }
    }
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]] [dict exists $clock_insts $name]] \t]
}
close $table
file rename -force $::env(POWER_OUT).tmp $::env(POWER_OUT)
puts "POWER $corner: [llength [sta::network_leaf_instances]] instances, $unset pins without workload activity, $held pins held"
report_power
