# ============================================================================
# leakage_report.tcl: instance leakage of a routed level at one corner
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
set corner $::env(CORNER)

read_kit $corner
read_db $::env(LEAKAGE_ODB)
if {$::env(LEAKAGE_SPEF) ne ""} {
    read_spef $::env(LEAKAGE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------ clock network
# An instance whose output a clock reaches as a clock is on the network
set clock_insts [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] > 0} {
        dict set clock_insts [get_full_name [get_property $pin instance]] 1
    }
}

# ------------------------------------------------------------ report
# No workload is read. The state-dependent leakage tables are weighted with
# the timer's default input states, the same for every release compared.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set table [open $::env(LEAKAGE_OUT).tmp w]
puts $table "instance\tcell\tarea_um2\tleakage_w\tclock"
set total 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
    set name   [get_full_name $inst]
    set master [[$block findInst [string map {\\ {}} $name]] getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    set total  [expr {$total + $leakage}]
    incr count
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
        [format %.6f $area] $leakage [dict exists $clock_insts $name]] \t]
}
close $table
file rename -force $::env(LEAKAGE_OUT).tmp $::env(LEAKAGE_OUT)
puts [format "LEAKAGE %s: %d instances, %.3f uW" $corner $count [expr {$total * 1e6}]]
