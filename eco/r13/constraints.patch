--- a/constraints/rgm_top.shift.sdc
+++ b/constraints/rgm_top.shift.sdc
@@ -79,6 +79,20 @@
 set_output_delay {*}$scan -min 0             $data_outputs
 
 # ============================================================================
+# Deselected data inputs
+# ============================================================================
+
+# scan_en holds SE of every scan flop at 1, so a D input captures nothing
+# while the chains shift. The hold checks that the timer keeps there, at the
+# top's scan flops and at the lanes' beamformer pins, which end at the lanes'
+# capture flops, belong to no shift path, and would only call for delay cells.
+# They move to the clk_scan edge before, rather than being cut, so that the
+# data ports that reach only such inputs keep a hold check.
+set deselected_d [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
+set lane_bus     [get_pins {u_lane*/bf_data[*] u_lane*/bf_valid}]
+set_multicycle_path -hold 1 -to [concat $deselected_d $lane_bus]
+
+# ============================================================================
 # Asynchronous resets
 # ============================================================================
 
