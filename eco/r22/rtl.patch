--- a/rtl/rgm_seq.sv
+++ b/rtl/rgm_seq.sv
@@ -186,7 +186,8 @@
     end
   end
 
-  // Buffer tags, a handover of a buffer overriding its return
+  // Buffer tags, a handover of a buffer overriding its return. An accepted
+  // strobe that takes a buffer empties it, so that it serves one symbol only.
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       buffer_id[0]  <= '0;
@@ -202,6 +203,8 @@
         end else if (fill_match && (fill_buf == 1'(b))) begin
           buffer_handed[b] <= 1'b0;
           buffer_filled[b] <= 1'b1;
+        end else if (accept && buffer_ready && (id_seen[0] == 1'(b))) begin
+          buffer_filled[b] <= 1'b0;
         end
       end
     end
