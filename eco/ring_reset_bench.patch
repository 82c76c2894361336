--- tb/salu_tb.sv
+++ tb/salu_tb.sv
@@ -1929,6 +1929,108 @@
         $display("result_reset: %0d cycles without res_valid checked around the resets", idle_result_checks - checks);
     endtask
 
+    // ========================================================================
+    // Ring resets over the handshake of write frames
+    // ========================================================================
+
+    // Each point presets a register, sends a write frame to its node by hand
+    // and drives ring_rst_n low for 4 ring edges, the fall a whole number of
+    // ring cycles after the frame's first byte, from that byte to well after
+    // the answer. Each frame starts 0 to 7 ring cycles later than the one
+    // before, so that the core edges meet the ring edges at every phase. The
+    // frame is dropped or in effect: the register reads its preset or the
+    // frame's data after the reset, never other data. The ring access check
+    // bound into every ring node judges each register access that the node
+    // makes, and in this test fails unless some node made an access after its
+    // ring reset input fell.
+    localparam int DROP_KINDS  = 2;
+    localparam int DROP_FALLS  = 22;
+    localparam int DROP_PHASES = 8;
+
+    int        drop_node [DROP_KINDS]    = '{0, 2};
+    bit [7:0]  drop_address [DROP_KINDS] = '{8'h02, 8'h09};
+    bit [31:0] drop_preset [DROP_KINDS]  = '{32'h0000_1234, 32'h0001_2345};
+    bit [31:0] drop_data [DROP_KINDS]    = '{32'h0000_5A5A, 32'h7DD9_65CD};
+    int        drop_kept [DROP_KINDS];
+    int        drop_taken [DROP_KINDS];
+
+    task automatic drop_point(int kind, int fall, int skip);
+        bit [7:0]  bytes [7];
+        bit [31:0] preset;
+        bit [31:0] written;
+        bit        refused;
+        int        node;
+        node = drop_node[kind];
+        write_reg(node, drop_address[kind], drop_preset[kind]);
+        model.access(node, 1'b0, drop_address[kind], 32'd0, cyc - 5, refused, preset);
+        bytes[0] = node;
+        bytes[1] = 8'd1;
+        bytes[2] = drop_address[kind];
+        for (int i = 0; i < 4; i++)
+            bytes[3 + i] = drop_data[kind][8 * i +: 8];
+
+        repeat (skip) @(negedge ring_clk);
+        @(negedge ring_clk);
+        rx_frames.delete();
+        fork
+            begin
+                for (int i = 0; i < 7; i++) begin
+                    ring_in_valid = 1'b1;
+                    ring_in_data  = bytes[i];
+                    @(negedge ring_clk);
+                end
+                ring_in_valid = 1'b0;
+                ring_in_data  = random32();
+            end
+            begin
+                repeat (fall) @(negedge ring_clk);
+                ring_rst_n = 1'b0;
+                ring_fall  = rcyc;
+                ring_rise  = 1000000000;
+                repeat (4) @(negedge ring_clk);
+                ring_rst_n = 1'b1;
+                ring_rise  = rcyc;
+            end
+        join
+        repeat (12) @(negedge ring_clk);
+        rx_frames.delete();
+
+        // the register once the ring runs again
+        reg_access(node, 1'b0, drop_address[kind], 32'd0, M_EITHER);
+        if (ring_status != 2'b01) begin
+            fail($sformatf("ring_reset_access: node %0d read of %h refused after a ring reset %0d cycles into a write",
+                           node, drop_address[kind], fall));
+            return;
+        end
+        if (ring_value == preset) begin
+            drop_kept[kind]++;
+            return;
+        end
+        model.commit_write(node, drop_address[kind], drop_data[kind], cyc - 5);
+        model.access(node, 1'b0, drop_address[kind], 32'd0, cyc - 5, refused, written);
+        if (ring_value == written)
+            drop_taken[kind]++;
+        else
+            fail($sformatf("ring_reset_access: node %0d register %h reads %h after a ring reset %0d cycles into a write, expected %h or %h",
+                           node, drop_address[kind], ring_value, fall, preset, written));
+    endtask
+
+    task automatic test_ring_reset_access();
+        bring_up();
+        core_cycles(20);
+        for (int kind = 0; kind < DROP_KINDS; kind++)
+            for (int fall = 0; fall < DROP_FALLS; fall++)
+                for (int phase = 0; phase < DROP_PHASES; phase++)
+                    drop_point(kind, fall, (fall + 3 * phase) % DROP_PHASES);
+        for (int kind = 0; kind < DROP_KINDS; kind++) begin
+            $display("ring_reset_access: node %0d register %h, %0d points: write dropped %0d, in effect %0d",
+                     drop_node[kind], drop_address[kind], DROP_FALLS * DROP_PHASES, drop_kept[kind], drop_taken[kind]);
+            if (drop_kept[kind] == 0 || drop_taken[kind] == 0)
+                fail($sformatf("ring_reset_access: node %0d: the sweep did not both drop the write and let it take effect",
+                               drop_node[kind]));
+        end
+    endtask
+
     // ring reset alone in mid-traffic
     task automatic test_ring_reset();
         bit [7:0] bytes [7];
@@ -3207,6 +3309,7 @@
             "ring_reset": begin max_cycles = 30000;  test_ring_reset();     end
             "ring_core_reset": begin max_cycles = 4000000; test_ring_core_reset(); end
             "result_reset":    begin max_cycles = 40000;   test_result_reset();    end
+            "ring_reset_access": begin max_cycles = 400000; test_ring_reset_access(); end
             "registers":  begin max_cycles = 80000;  test_registers();      end
             "bist":       begin max_cycles = 40000;  test_bist();           end
             "protocol":   begin max_cycles = 40000;  test_protocol();       end
--- /dev/null
+++ tb/salu_ring_access_check.sv
@@ -0,0 +1,85 @@
+// ============================================================================
+// salu_ring_access_check.sv  --  register accesses of every ring node
+// ============================================================================
+// Bound into each ring node, it judges the node from its own ports. At every
+// core_clk edge at which reg_request is high:
+//   * reg_write, reg_address and reg_write_data hold the values that they
+//     held at the core edge before, so that the access never samples frame
+//     fields that the ring side changes;
+//   * the node's ring side is not in reset: no ring_clk edge has sampled
+//     ring_rst_n low since the last one that sampled it high.
+// Both are judged from the end of the node's first ring reset on.
+// In the test ring_reset_access it also fails at the end unless the ring
+// side of node 0 and of unit 1's node (node 2) each raised a request at the
+// ring edge before the one that takes the node's ring reset: the request
+// then reaches the core side as the core side sees the reset, the case in
+// which the core side could access the register with the fields that the
+// ring reset clears. The node's internal request is taken for that count
+// alone.
+
+module salu_ring_access_check (
+    input wire        core_clk,
+    input wire        ring_clk,
+    input wire        ring_rst_n,
+    input wire [7:0]  node_address,
+    input wire        reg_request,
+    input wire        reg_write,
+    input wire [7:0]  reg_address,
+    input wire [31:0] reg_write_data,
+    input wire        frame_request
+);
+
+    bit        ring_side_reset = 1'b1;
+    bit [40:0] fields_before   = '0;
+    bit        started         = 1'b0;
+    int        accesses        = 0;
+    bit        request_before  = 1'b0;
+    int        fresh_cuts      = 0;
+
+    // judged from the end of the node's first ring reset on, since before
+    // it the node's registers hold no defined value
+    bit        ring_reset_seen = 1'b0;
+    bit        armed           = 1'b0;
+
+    always @(posedge ring_clk) begin
+        ring_side_reset <= ring_rst_n !== 1'b1;
+        request_before  <= frame_request === 1'b1;
+        if (armed && ring_rst_n === 1'b0 && !ring_side_reset && frame_request === 1'b1 && !request_before)
+            fresh_cuts++;
+        if (ring_rst_n === 1'b0)
+            ring_reset_seen <= 1'b1;
+        else if (ring_reset_seen && ring_rst_n === 1'b1)
+            armed <= 1'b1;
+    end
+
+    always @(posedge core_clk) begin
+        if (armed && reg_request === 1'b1) begin
+            accesses++;
+            if (ring_side_reset) begin
+                $display("ERROR ring access check: node %0d accessed register %h (write %b) while its ring side is in reset",
+                         node_address, reg_address, reg_write);
+                $error("ring access check: node %0d access in ring reset", node_address);
+            end
+            if (started && {reg_write, reg_address, reg_write_data} !== fields_before) begin
+                $display("ERROR ring access check: node %0d accessed register %h (write %b) with fields that changed since the core edge before (%h, now %h)",
+                         node_address, reg_address, reg_write, fields_before, {reg_write, reg_address, reg_write_data});
+                $error("ring access check: node %0d fields changed under an access", node_address);
+            end
+        end
+        fields_before <= {reg_write, reg_address, reg_write_data};
+        started       <= armed;
+    end
+
+    // the sweep's reach, at node 0 and at unit 1's node
+    final begin
+        if ($test$plusargs("test=ring_reset_access") && (node_address == 8'd0 || node_address == 8'd2)
+            && fresh_cuts == 0) begin
+            $display("ERROR ring access check: node %0d: no request raised one ring edge before its ring side took the reset (%0d accesses)",
+                     node_address, accesses);
+            $error("ring access check: node %0d not reached", node_address);
+        end
+    end
+
+endmodule
+
+bind salu_ring_node salu_ring_access_check u_ring_access_check (.*, .frame_request(request));
