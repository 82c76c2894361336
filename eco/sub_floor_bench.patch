--- tb/salu_ref_model.sv
+++ tb/salu_ref_model.sv
@@ -91,9 +91,13 @@
         return 32'd0;
     endfunction
 
-    function automatic bit [31:0] lane(bit [2:0] op, bit [31:0] v, bit [31:0] x, bit [3:0] shift);
+    // SUB_FLOOR turns a SUB that would wrap into zero
+    function automatic bit [31:0] lane(bit [2:0] op, bit [31:0] v, bit [31:0] x, bit [3:0] shift,
+                                       bit floor = 1'b0);
         bit [31:0] product;
         product = v[15:0] * x[15:0];
+        if (op == 3'd6 && floor && x > v)
+            return 32'd0;
         case (op)
             3'd0: return v;
             3'd1: return v + x;
@@ -113,7 +117,8 @@
 
     // one update by an instruction word, the new pair and the result
     function automatic void apply_word(bit [16:0] op, bit [63:0] old_pair, bit [31:0] a, bit [31:0] b,
-                                       output bit [63:0] new_pair, output bit [63:0] result);
+                                       output bit [63:0] new_pair, output bit [63:0] result,
+                                       input bit floor = 1'b0);
         bit condition;
         case (op[15:14])
             2'd0: condition = 1'b1;
@@ -121,8 +126,8 @@
             2'd2: condition = a < old_pair[31:0];
             default: condition = a == old_pair[31:0];
         endcase
-        new_pair[31:0]  = lane(op[2:0], old_pair[31:0], a, op[9:6]);
-        new_pair[63:32] = lane(op[5:3], old_pair[63:32], b, op[13:10]);
+        new_pair[31:0]  = lane(op[2:0], old_pair[31:0], a, op[9:6], floor);
+        new_pair[63:32] = lane(op[5:3], old_pair[63:32], b, op[13:10], floor);
         if (!condition)
             new_pair = old_pair;
         result = (!condition || op[16]) ? old_pair : new_pair;
@@ -142,6 +147,7 @@
         int             age_errors_extra;
         bit [10:0]      xsel [UNITS][4];
         bit             fold_mode [UNITS];
+        bit             sub_floor [UNITS];
         bit [16:0]      instr [UNITS][4];
         int             bist_state [UNITS];
         bit [4:0]       bist_status [UNITS];
@@ -207,6 +213,7 @@
             age_errors_extra = 0;
             for (int u = 0; u < UNITS; u++) begin
                 fold_mode[u] = 1'b0;
+                sub_floor[u] = 1'b0;
                 for (int s = 0; s < 4; s++) begin
                     xsel[u][s]  = 11'd0;
                     instr[u][s] = 17'd0;
@@ -544,8 +551,8 @@
             endcase
             condition_known = (op[15:14] == 2'd0) || old_known[0];
 
-            new_pair[31:0]  = lane(op[2:0], old_pair[31:0], a, op[9:6]);
-            new_pair[63:32] = lane(op[5:3], old_pair[63:32], b, op[13:10]);
+            new_pair[31:0]  = lane(op[2:0], old_pair[31:0], a, op[9:6], sub_floor[u]);
+            new_pair[63:32] = lane(op[5:3], old_pair[63:32], b, op[13:10], sub_floor[u]);
             new_known[0]    = lane_fixed(op[2:0]) || old_known[0];
             new_known[1]    = lane_fixed(op[5:3]) || old_known[1];
 
@@ -625,7 +632,7 @@
                 int u;
                 u = node - 1;
                 if (address == 8'h00) begin
-                    value = {31'd0, fold_mode[u]};
+                    value = {30'd0, sub_floor[u], fold_mode[u]};
                     if (write && !unit_idle(u, now))
                         refused = 1'b1;
                 end else if (address == 8'h01) begin
@@ -672,9 +679,10 @@
             end else begin
                 int u;
                 u = node - 1;
-                if (address == 8'h00)
+                if (address == 8'h00) begin
                     fold_mode[u] = data[0];
-                else if (address == 8'h01 && data[0]) begin
+                    sub_floor[u] = data[1];
+                end else if (address == 8'h01 && data[0]) begin
                     bist_state[u]  = BIST_UNSURE;
                     bist_status[u] = 5'd0;
                 end else if (address >= 8'h08 && address < 8'h0C)
--- tb/salu_tb.sv
+++ tb/salu_tb.sv
@@ -2751,6 +2751,498 @@
     endtask
 
     // ========================================================================
+    // SUB_FLOOR
+    // ========================================================================
+
+    localparam bit [16:0] FLOOR_SET  = 17'h0_0024;
+    localparam bit [16:0] FLOOR_READ = 17'h1_0000;
+    localparam bit [10:0] FLOOR_XSEL = {4'd2, 4'd1, 3'd0};
+
+    typedef struct {
+        bit [31:0] v;
+        bit [31:0] x;
+    } corner_t;
+
+    typedef struct {
+        bit [15:0] tag;
+        bit [31:0] value;
+    } floor_expect_t;
+
+    corner_t       floor_corners [$];
+    bit [15:0]     floor_tags [$];
+    floor_expect_t floor_expects [$];
+    bit [9:0]      floor_key = 10'd0;
+    bit            floor_headers = 1'b0;
+
+    // committed lanes whose operand exceeds the old value, by SUB_FLOOR,
+    // lane, COND and RES_OLD, and other ops with the floor set
+    int            floor_bins [2][2][4][2];
+    int            floor_others [2];
+
+    function automatic corner_t corner(bit [31:0] v, bit [31:0] x);
+        corner_t c;
+        c.v = v;
+        c.x = x;
+        return c;
+    endfunction
+
+    function automatic void make_corners();
+        bit [31:0] v;
+        floor_corners.delete();
+        floor_corners.push_back(corner(32'h1234_5678, 32'h1234_5678));
+        floor_corners.push_back(corner(32'h1234_5678, 32'h1234_5679));
+        floor_corners.push_back(corner(32'h1234_5678, 32'h1234_5677));
+        floor_corners.push_back(corner(32'h0000_0000, 32'h0000_0000));
+        floor_corners.push_back(corner(32'h0000_0000, 32'h0000_0001));
+        floor_corners.push_back(corner(32'h0000_0000, 32'hFFFF_FFFF));
+        floor_corners.push_back(corner(32'h9ABC_DEF0, 32'h0000_0000));
+        floor_corners.push_back(corner(32'hFFFF_FFFF, 32'h0000_0000));
+        floor_corners.push_back(corner(32'hFFFF_FFFF, 32'hFFFF_FFFF));
+        floor_corners.push_back(corner(32'hFFFF_FFFE, 32'hFFFF_FFFF));
+        floor_corners.push_back(corner(32'hFFFF_FFFF, 32'hFFFF_FFFE));
+        floor_corners.push_back(corner(32'h8000_0000, 32'h7FFF_FFFF));
+        floor_corners.push_back(corner(32'h7FFF_FFFF, 32'h8000_0000));
+        floor_corners.push_back(corner(32'h0001_0000, 32'h0000_FFFF));
+        floor_corners.push_back(corner(32'h0000_FFFF, 32'h0001_0000));
+        floor_corners.push_back(corner(32'h0000_0001, 32'h8000_0000));
+        for (int k = 0; k < 4; k++)
+            floor_corners.push_back(corner(random32(), random32()));
+        v = random32() & 32'h7FFF_FFFF;
+        floor_corners.push_back(corner(v, v + 32'd1 + random_below(256)));
+        floor_corners.push_back(corner(v, v - 32'd1 - random_below(256)));
+    endfunction
+
+    function automatic bit [16:0] floor_word(bit [2:0] op_low, bit [2:0] op_high, bit [1:0] cond, bit res_old);
+        return {res_old, cond, 4'd3, 4'd2, op_high, op_low};
+    endfunction
+
+    // Unit u takes COND u[1:0] and RES_OLD u[2] in select 1 and the other
+    // RES_OLD in select 2, so every pair of the two is on some unit.
+    // Mixed words put SUB on one lane and another op on the other.
+    task automatic floor_words(bit mixed);
+        bit [2:0] others [8] = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd7, 3'd1};
+        bit [2:0] other;
+        for (int u = 0; u < UNITS; u++) begin
+            other = others[u];
+            if (mixed) begin
+                write_reg(u + 1, 8'h09, floor_word(3'd6, other, 2'(u), u[2]));
+                write_reg(u + 1, 8'h0A, floor_word(other, 3'd6, 2'(u), !u[2]));
+            end else begin
+                write_reg(u + 1, 8'h09, floor_word(3'd6, 3'd6, 2'(u), u[2]));
+                write_reg(u + 1, 8'h0A, floor_word(3'd6, 3'd6, 2'(u), !u[2]));
+            end
+        end
+    endtask
+
+    task automatic floor_config();
+        for (int u = 0; u < UNITS; u++) begin
+            for (int s = 0; s < 4; s++)
+                write_reg(0, 8'h20 + 4 * u + s, {21'd0, FLOOR_XSEL});
+            write_reg(u + 1, 8'h08, FLOOR_SET);
+            write_reg(u + 1, 8'h0B, FLOOR_READ);
+        end
+        floor_words(1'b0);
+    endtask
+
+    // FOLD of every unit, upper bits random, each write read back
+    task automatic floor_fold(bit [7:0] floor, bit [7:0] fold);
+        bit [31:0] data;
+        for (int u = 0; u < UNITS; u++) begin
+            data = (random32() & 32'hFFFF_FFFC) | {30'd0, floor[u], fold[u]};
+            write_reg(u + 1, 8'h00, data);
+            if (ring_status != 2'b01)
+                fail($sformatf("FOLD write %h on unit %0d: status %b", data, u, ring_status));
+            read_reg(u + 1, 8'h00);
+        end
+    endtask
+
+    task automatic floor_read_all();
+        for (int u = 0; u < UNITS; u++)
+            read_reg(u + 1, 8'h00);
+    endtask
+
+    // bins and the hand-worked value of unit 0's low lane
+    function automatic void floor_count(header_t h, bit [1:0] select, corner_t low, corner_t high);
+        bit [16:0] word;
+        bit        floor;
+        bit        condition;
+        corner_t   lanes [2];
+        bit [2:0]  op;
+        lanes[0] = low;
+        lanes[1] = high;
+        for (int u = 0; u < UNITS; u++) begin
+            word  = model.instr[u][select];
+            floor = model.sub_floor[u];
+            case (word[15:14])
+                2'd0: condition = 1'b1;
+                2'd1: condition = low.x > low.v;
+                2'd2: condition = low.x < low.v;
+                default: condition = low.x == low.v;
+            endcase
+            for (int l = 0; l < 2; l++) begin
+                op = l ? word[5:3] : word[2:0];
+                if (!condition || lanes[l].x <= lanes[l].v)
+                    continue;
+                if (op == 3'd6)
+                    floor_bins[floor][l][word[15:14]][word[16]]++;
+                else if (floor)
+                    floor_others[l]++;
+            end
+            if (u == 0 && word[15:14] == 2'd0 && !word[16] && word[2:0] == 3'd6)
+                floor_expects.push_back('{h.tag, (floor && low.x > low.v) ? 32'd0 : low.v - low.x});
+        end
+    endfunction
+
+    // Each case sets a pair, applies the select under test and reads the
+    // pair back through KEEP, on a key of its own. The cases put every
+    // corner in the low lane, and every corner in the high lane beside a
+    // low lane whose A is above, below and equal to its old value.
+    task automatic floor_round(bit [1:0] select, bit [31:0] index_high);
+        corner_t    low [$];
+        corner_t    high [$];
+        corner_t    above [$];
+        corner_t    below [$];
+        corner_t    equal [$];
+        bit [255:0] field;
+        bit [1:0]   picked;
+        header_t    h;
+        int         count;
+        int         size;
+        int         i;
+
+        foreach (floor_corners[k])
+            if (floor_corners[k].x > floor_corners[k].v)
+                above.push_back(floor_corners[k]);
+            else if (floor_corners[k].x < floor_corners[k].v)
+                below.push_back(floor_corners[k]);
+            else
+                equal.push_back(floor_corners[k]);
+        size = floor_corners.size();
+        foreach (floor_corners[k]) begin
+            low.push_back(floor_corners[k]);
+            high.push_back(floor_corners[(k + 7) % size]);
+        end
+        foreach (floor_corners[k]) begin
+            low.push_back(above[k % above.size()]);
+            high.push_back(floor_corners[k]);
+            low.push_back(below[k % below.size()]);
+            high.push_back(floor_corners[k]);
+            low.push_back(equal[k % equal.size()]);
+            high.push_back(floor_corners[k]);
+        end
+
+        count = low.size();
+        floor_tags.delete();
+        floor_expects.delete();
+        res_log.delete();
+        dec_log.delete();
+        for (int step = 0; step < 3; step++)
+            for (int k = 0; k < count; k++) begin
+                field = {8{random32()}};
+                field[31:0] = index_high | {22'd0, floor_key + 10'(k)};
+                if (step == 0) begin
+                    field[63:32] = low[k].v;
+                    field[95:64] = high[k].v;
+                    picked = 2'd0;
+                end else if (step == 1) begin
+                    field[63:32] = low[k].x;
+                    field[95:64] = high[k].x;
+                    picked = select;
+                end else begin
+                    picked = 2'd3;
+                end
+                h = make_header(field, ts_next, 8'hFF, {8{picked}});
+                ts_next++;
+                queue_packet(h, 0, 1'b1);
+                if (step == 1) begin
+                    floor_tags.push_back(h.tag);
+                    floor_count(h, select, low[k], high[k]);
+                end
+            end
+        floor_key += 10'(count);
+        drain();
+
+        // every case committed on every unit, and unit 0 against the spec
+        foreach (floor_tags[k]) begin
+            i = find_log(floor_tags[k], 0);
+            if (i < 0 || dec_log[i].mask != 8'd0)
+                fail($sformatf("sub_floor: tag %h not committed on every unit", floor_tags[k]));
+        end
+        foreach (floor_expects[k]) begin
+            i = -1;
+            foreach (res_log[r])
+                if (res_log[r].tag == floor_expects[k].tag)
+                    i = r;
+            if (i < 0 || !res_log[i].committed)
+                fail($sformatf("sub_floor: no result of tag %h on unit 0", floor_expects[k].tag));
+            else if (res_log[i].value != floor_expects[k].value)
+                fail($sformatf("sub_floor: tag %h unit 0 low lane %h, expected %h", floor_expects[k].tag,
+                               res_log[i].value, floor_expects[k].value));
+        end
+    endtask
+
+    // two entries held on one unit, so that it alone is busy
+    task automatic floor_entry(int unit, output bit [15:0] tag);
+        header_t a;
+        header_t b;
+        bit [255:0] field;
+        field = {8{random32()}};
+        field[31:0] = 32'h0000_03F0;
+        a = make_header(field, ts_next, 8'd1 << unit, 16'h0000);
+        b = make_header(field, ts_next + 1, 8'd1 << unit, 16'h0000);
+        ts_next += 2;
+        replay_release[b.tag] = cyc + 1000000;
+        tag = b.tag;
+        queue_packet(a, cyc + 4, 1'b1);
+        queue_packet(b, cyc + 5, 1'b1);
+        core_cycles(40);
+    endtask
+
+    // a key whose pair the model knows on every unit
+    function automatic bit [9:0] floor_known_key();
+        for (int k = KEYS - 1; k >= 0; k--) begin
+            bit all;
+            all = 1'b1;
+            for (int u = 0; u < UNITS; u++)
+                all &= model.known[u][k] == 2'b11;
+            if (all)
+                return 10'(k);
+        end
+        fail("sub_floor: no key known on every unit");
+        return 10'd0;
+    endfunction
+
+    task automatic test_sub_floor();
+        header_t    h;
+        header_t    first;
+        bit [255:0] field;
+        bit [15:0]  tag;
+        longint     rise;
+        int         i;
+        int         missing;
+
+        // the model against values worked by hand
+        if (lane(3'd6, 32'd5, 32'd6, 4'd0, 1'b1) != 32'd0 || lane(3'd6, 32'd5, 32'd6, 4'd0, 1'b0) != 32'hFFFF_FFFF
+            || lane(3'd6, 32'd6, 32'd6, 4'd0, 1'b1) != 32'd0 || lane(3'd6, 32'd6, 32'd5, 4'd0, 1'b1) != 32'd1
+            || lane(3'd6, 32'h8000_0000, 32'h7FFF_FFFF, 4'd0, 1'b1) != 32'd1
+            || lane(3'd6, 32'h7FFF_FFFF, 32'h8000_0000, 4'd0, 1'b1) != 32'd0
+            || lane(3'd1, 32'd5, 32'd6, 4'd0, 1'b1) != 32'd11 || lane(3'd7, 32'd5, 32'd6, 4'd0, 1'b0) != 32'd0)
+            fail("sub_floor: the model's lanes differ from the worked values");
+
+        foreach (floor_bins[f, l, c, r])
+            floor_bins[f][l][c][r] = 0;
+        floor_others = '{0, 0};
+        bring_up_with_bist();
+        make_corners();
+        log_on      = 1'b1;
+        order_check = 1'b0;
+        floor_config();
+
+        // read-back, bit 0 and bit 1 apart
+        floor_fold(8'h00, 8'hFF);
+        floor_fold(8'hFF, 8'h00);
+        floor_fold(8'hFF, 8'hFF);
+        floor_fold(8'h00, 8'h00);
+        floor_fold(8'hCC, 8'hAA);
+
+        // floor and fold per unit, keys through the fold
+        floor_round(2'd1, 32'h5A5A_5000);
+
+        // floor on every unit, then wrapping again
+        floor_fold(8'hFF, 8'h00);
+        floor_round(2'd1, 32'd0);
+        floor_round(2'd2, 32'd0);
+        floor_fold(8'h00, 8'h00);
+        floor_round(2'd1, 32'd0);
+        floor_round(2'd2, 32'd0);
+
+        // SUB beside the other ops
+        floor_words(1'b1);
+        floor_fold(8'hFF, 8'h00);
+        floor_round(2'd1, 32'd0);
+        floor_round(2'd2, 32'd0);
+        floor_words(1'b0);
+
+        // refused while busy: HOLD clear
+        hold(1'b0);
+        for (int u = 0; u < UNITS; u++) begin
+            reg_access(u + 1, 1'b1, 8'h00, {30'd0, 1'b0, u[0]}, M_REFUSED);
+            read_reg(u + 1, 8'h00);
+        end
+        floor_round(2'd1, 32'd0);
+        hold(1'b1);
+        core_cycles(20);
+        floor_fold(8'h00, 8'h00);
+        hold(1'b0);
+        for (int u = 0; u < UNITS; u++) begin
+            reg_access(u + 1, 1'b1, 8'h00, 32'h0000_0002 | u[0], M_REFUSED);
+            read_reg(u + 1, 8'h00);
+        end
+        floor_round(2'd1, 32'd0);
+        hold(1'b1);
+        core_cycles(20);
+
+        // refused while busy: headers in the last 16 cycles with HOLD set
+        floor_fold(8'hFF, 8'h00);
+        floor_headers = 1'b1;
+        fork
+            while (floor_headers) begin
+                queue_packet(make_header({8{random32()}}, ts_next, 8'h00, 16'h0000), cyc + 2, 1'b1);
+                core_cycles(8);
+            end
+            begin
+                core_cycles(30);
+                for (int u = 0; u < 3; u++) begin
+                    reg_access(u + 1, 1'b1, 8'h00, 32'd0, M_REFUSED);
+                    read_reg(u + 1, 8'h00);
+                end
+                floor_headers = 1'b0;
+            end
+        join
+        drain();
+        core_cycles(20);
+
+        // refused while busy: an entry on unit 2 alone
+        floor_entry(2, tag);
+        hold(1'b1);
+        core_cycles(20);
+        reg_access(3, 1'b1, 8'h00, 32'd0, M_REFUSED);
+        read_reg(3, 8'h00);
+        write_reg(4, 8'h00, 32'h0000_0002);
+        if (ring_status != 2'b01)
+            fail("sub_floor: FOLD write on unit 3 refused while only unit 2 has an entry");
+        i = find_recirc(tag);
+        if (i < 0)
+            fail($sformatf("sub_floor: replay of tag %h not held", tag));
+        else
+            recirc_q[i].ready = cyc + 2;
+        drain();
+        core_cycles(20);
+        floor_round(2'd1, 32'd0);
+
+        // ring reset, idle and under traffic
+        floor_fold(8'hFF, 8'h0F);
+        ring_reset(4);
+        repeat (8) @(negedge ring_clk);
+        floor_read_all();
+        floor_round(2'd1, 32'd0);
+        fork
+            floor_round(2'd2, 32'd0);
+            begin
+                core_cycles(60);
+                ring_reset(4);
+            end
+        join
+        repeat (8) @(negedge ring_clk);
+        floor_read_all();
+        hold(1'b1);
+        core_cycles(20);
+
+        // core reset alone, idle
+        floor_fold(8'hFF, 8'h55);
+        core_reset(8);
+        core_cycles(30);
+        floor_read_all();
+        for (int u = 0; u < UNITS; u++)
+            if (model.sub_floor[u])
+                fail($sformatf("sub_floor: model keeps the bit on unit %0d across a core reset", u));
+        floor_config();
+
+        // core reset alone, in mid-traffic with the floor set
+        floor_fold(8'hFF, 8'h00);
+        for (int k = 0; k < 8; k++)
+            for (int f = 0; f < 8; f++)
+                hot_field[k][f] = random32();
+        hold(1'b0);
+        generator      = 2;
+        generate_left  = 100000;
+        bubble_percent = 10;
+        recirc_min     = 10;
+        recirc_max     = 60;
+        fork
+            begin
+                core_cycles(600);
+                core_request = 8;
+            end
+            begin
+                while (core_rst_n == 1'b1)
+                    @(negedge core_clk);
+                generate_left = 0;
+                while (core_rst_n == 1'b0)
+                    @(negedge core_clk);
+                rise = core_rise;
+
+                // the first header accepted, on the reset words
+                field = {8{random32()}};
+                field[31:0] = {22'd0, floor_known_key()};
+                first = make_header(field, ts_next, 8'hFF, random32());
+                ts_next++;
+                queue_packet(first, rise + 4, 1'b1);
+            end
+        join
+        drain();
+        i = find_log(first.tag, 0);
+        if (i < 0 || dec_log[i].sample != rise + 4 || dec_log[i].mask != 8'd0)
+            fail("sub_floor: header at the fourth edge after the core reset not committed there");
+        core_cycles(30);
+        floor_read_all();
+
+        // SUB from the reset value of FOLD: operand A and B are field 0
+        for (int u = 0; u < UNITS; u++) begin
+            write_reg(u + 1, 8'h08, FLOOR_SET);
+            write_reg(u + 1, 8'h09, floor_word(3'd6, 3'd6, 2'd0, 1'b0));
+        end
+        field = '0;
+        field[31:0] = 32'h0000_0123;
+        h = make_header(field, ts_next, 8'hFF, 16'h0000);
+        queue_packet(h, cyc + 4, 1'b1);
+        field[31:0] = 32'hFFFF_FD23;
+        h = make_header(field, ts_next + 1, 8'hFF, 16'h5555);
+        queue_packet(h, cyc + 10, 1'b1);
+        ts_next += 2;
+        floor_expects.delete();
+        res_log.delete();
+        drain();
+        i = -1;
+        foreach (res_log[r])
+            if (res_log[r].tag == h.tag)
+                i = r;
+        if (i < 0)
+            fail("sub_floor: no result of the SUB after the core reset");
+        else if (res_log[i].value != 32'h0000_0400)
+            fail($sformatf("sub_floor: SUB after the core reset gave %h, expected 00000400", res_log[i].value));
+        floor_config();
+        floor_round(2'd1, 32'd0);
+        log_on = 1'b0;
+
+        // each bin a committed lane whose operand is above its old value
+        missing = 0;
+        for (int floor = 0; floor < 2; floor++)
+            for (int l = 0; l < 2; l++)
+                for (int c = 0; c < 4; c++)
+                    for (int r = 0; r < 2; r++) begin
+                        // a floored low lane has A above v_lo, so COND 2 and 3 fail there
+                        if (l == 0 && c >= 2)
+                            continue;
+                        if (floor_bins[floor][l][c][r] == 0) begin
+                            missing++;
+                            fail($sformatf("sub_floor: no SUB with x > v at SUB_FLOOR %0d, %s lane, COND %0d, RES_OLD %0d",
+                                           floor, l ? "high" : "low", c, r));
+                        end
+                    end
+        if (floor_others[0] == 0 || floor_others[1] == 0)
+            fail("sub_floor: no other op with x > v and the floor set");
+        for (int floor = 0; floor < 2; floor++)
+            for (int l = 0; l < 2; l++)
+                $display("sub_floor: SUB_FLOOR %0d %s lane, x > v by COND and RES_OLD: %0d %0d  %0d %0d  %0d %0d  %0d %0d",
+                         floor, l ? "high" : "low ", floor_bins[floor][l][0][0], floor_bins[floor][l][0][1],
+                         floor_bins[floor][l][1][0], floor_bins[floor][l][1][1], floor_bins[floor][l][2][0],
+                         floor_bins[floor][l][2][1], floor_bins[floor][l][3][0], floor_bins[floor][l][3][1]);
+        $display("sub_floor: other ops with x > v and the floor set: low %0d high %0d, %0d bins empty",
+                 floor_others[0], floor_others[1], missing);
+    endtask
+
+    // ========================================================================
     // Run
     // ========================================================================
 
@@ -2784,6 +3276,7 @@
             "protocol":   begin max_cycles = 40000;  test_protocol();       end
             "saturate":   begin max_cycles = 400000; test_saturate();       end
             "rewrite":    begin max_cycles = 20000;  test_rewrite();        end
+            "sub_floor":  begin max_cycles = 150000; test_sub_floor();      end
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
