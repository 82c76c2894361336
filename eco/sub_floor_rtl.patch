--- rtl/salu_unit.v
+++ rtl/salu_unit.v
@@ -84,6 +84,7 @@
     wire [7:0]  bist_fail_mask;
     wire        bist_start;
     wire        fold_mode;
+    wire        sub_floor;
     wire [67:0] instruction_words;
 
     salu_unit_registers u_registers (
@@ -102,6 +103,7 @@
         .bist_fail_mask    (bist_fail_mask),
         .bist_start        (bist_start),
         .fold_mode         (fold_mode),
+        .sub_floor         (sub_floor),
         .instruction_words (instruction_words)
     );
 
@@ -127,6 +129,7 @@
         .xb_opb            (xb_opb),
         .xb_instr_sel      (xb_instr_sel),
         .fold_mode         (fold_mode),
+        .sub_floor         (sub_floor),
         .instruction_words (instruction_words),
         .hz_index          (hz_index),
         .hz_match          (hz_match),
--- rtl/salu_unit_lane.v
+++ rtl/salu_unit_lane.v
@@ -8,6 +8,7 @@
     input  wire [31:0] operand,
     input  wire [2:0]  op,
     input  wire [3:0]  shift,
+    input  wire        sub_floor,
     output wire [31:0] new_value
 );
 
@@ -27,10 +28,14 @@
     wire [31:0] difference = old_value - operand;
     wire        old_below  = old_value < operand;
 
+    // A floored SUB that would wrap takes code 7, whose value is zero.
+    wire        floor_zero = sub_floor & (op == OP_SUB) & old_below;
+    wire [2:0]  select     = {op[2:1], op[0] | floor_zero};
+
     reg [31:0] simple_value;
 
     always @(*) begin
-        case (op)
+        case (select)
             OP_KEEP: simple_value = old_value;
             OP_ADD:  simple_value = sum;
             OP_MIN:  simple_value = old_below ? old_value : operand;
--- rtl/salu_unit_pipe.v
+++ rtl/salu_unit_pipe.v
@@ -12,6 +12,7 @@
     input  wire [31:0] xb_opb,
     input  wire [1:0]  xb_instr_sel,
     input  wire        fold_mode,
+    input  wire        sub_floor,
     input  wire [67:0] instruction_words,
     output wire [9:0]  hz_index,
     output wire [3:0]  hz_match,
@@ -239,6 +240,7 @@
         .operand   (stage5_opa),
         .op        (stage5_instruction[2:0]),
         .shift     (stage5_instruction[9:6]),
+        .sub_floor (sub_floor),
         .new_value (new_low)
     );
 
@@ -248,6 +250,7 @@
         .operand   (stage5_opb),
         .op        (stage5_instruction[5:3]),
         .shift     (stage5_instruction[13:10]),
+        .sub_floor (sub_floor),
         .new_value (new_high)
     );
 
--- rtl/salu_unit_registers.v
+++ rtl/salu_unit_registers.v
@@ -18,6 +18,7 @@
     input  wire [7:0]  bist_fail_mask,
     output wire        bist_start,
     output wire        fold_mode,
+    output wire        sub_floor,
     output wire [67:0] instruction_words
 );
 
@@ -71,13 +72,16 @@
     );
 
     reg        fold_q;
+    reg        sub_floor_q;
     reg [16:0] instruction [0:3];
 
     always @(posedge gated_clk) begin
         if (!rst_n) begin
-            fold_q <= 1'b0;
+            fold_q      <= 1'b0;
+            sub_floor_q <= 1'b0;
         end else if (write_fold) begin
-            fold_q <= reg_write_data[0];
+            fold_q      <= reg_write_data[0];
+            sub_floor_q <= reg_write_data[1];
         end
     end
 
@@ -123,7 +127,7 @@
 
     always @(*) begin
         if (select_fold) begin
-            read_data = {31'd0, fold_q};
+            read_data = {30'd0, sub_floor_q, fold_q};
         end else if (select_bist) begin
             read_data = bist_status;
         end else if (select_instr) begin
@@ -135,5 +139,6 @@
 
     assign reg_read_data = read_data;
     assign fold_mode     = fold_q;
+    assign sub_floor     = sub_floor_q;
 
 endmodule
