# ============================================================================
# rgm_lane_r20.tcl: lane settings of release 2.0
# ============================================================================

# The release 1.1 outline's settings, unchanged
source [file join [file dirname [info script]] rgm_lane_r11.tcl]

# ------------------------------------------------------------ floorplan
# Release 1.1's outline in rows and sites, kept while the utilization holds
set held_outline           {296 988}
set held_outline_tolerance 0.01
