# ============================================================================
# rgm_top_r21.tcl: top settings of release 2.1
# ============================================================================

# Release 2.0's settings, over release 1.1's
source [file join [file dirname [info script]] rgm_top_r20.tcl]
