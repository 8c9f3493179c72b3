# ============================================================================
# fault_edits.tcl: release 2.2 edits with one gate resized
# ============================================================================

# The metal-only stage must refuse this: a resized gate changes the base
# layers.
source [file join [file dirname [info script]] edits.tcl]
$gate(0) swapMaster [[ord::get_db] findMaster AO221x2_ASAP7_75t_R]
puts "ECO fault: [$gate(0) getName] resized"
