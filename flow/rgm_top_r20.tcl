# ============================================================================
# rgm_top_r20.tcl: top settings of release 2.0
# ============================================================================

# The release 1.1 outline's settings, unchanged
source [file join [file dirname [info script]] rgm_top_r11.tcl]
