--- tb/salu_tb.sv
+++ tb/salu_tb.sv
@@ -1423,7 +1423,9 @@
             reg_access(8, 1'b0, 8'h08, 32'hA5A5_0001, M_EITHER);
             begin
                 repeat (17) @(negedge ring_clk);
-                core_request = 320;
+                // As long as at release 1.2's period (320 cycles of 0.943 ns)
+                // at any period, so that both frames below end in reset.
+                core_request = $rtoi(320.0 * 0.943 / core_period + 0.999);
             end
         join
 
