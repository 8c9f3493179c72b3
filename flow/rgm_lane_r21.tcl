# ============================================================================
# rgm_lane_r21.tcl: lane settings of release 2.1
# ============================================================================

# Release 2.0's settings, over release 1.1's
source [file join [file dirname [info script]] rgm_lane_r20.tcl]
