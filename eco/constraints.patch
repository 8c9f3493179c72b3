--- a/constraints/rgm_top.func.sdc
+++ b/constraints/rgm_top.func.sdc
@@ -120,6 +120,10 @@
 set_output_delay {*}$div2 -max 850 $axil_outputs
 set_output_delay {*}$div2 -min 0   $axil_outputs
 
+# The interrupt goes to the same control fabric as the AXI4-Lite ports
+set_output_delay {*}$div2 -max 850 [get_ports irq]
+set_output_delay {*}$div2 -min 0   [get_ports irq]
+
 # ============================================================================
 # clk_fh: C-plane stream
 # ============================================================================
--- a/constraints/rgm_top.shift.sdc
+++ b/constraints/rgm_top.shift.sdc
@@ -74,7 +74,7 @@
 set_input_delay {*}$scan -max $chain_budget $data_inputs
 set_input_delay {*}$scan -min 0             $data_inputs
 
-set data_outputs [get_ports {ifft_* cp_* axil_* div_phase*} -filter "direction == output"]
+set data_outputs [get_ports {ifft_* cp_* axil_* div_phase* irq} -filter "direction == output"]
 set_output_delay {*}$scan -max $chain_budget $data_outputs
 set_output_delay {*}$scan -min 0             $data_outputs
 
