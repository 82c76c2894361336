--- tb/salu_tb.sv
+++ tb/salu_tb.sv
@@ -234,6 +234,7 @@
     int        core_low_left = 0;
     longint    ring_fall     = 0;
     longint    ring_rise     = 1000000000;
+    bit        either_open   = 1'b0;
 
     // checks
     bit        order_check   = 1'b1;
@@ -398,8 +399,11 @@
         for (int u = 0; u < UNITS; u++)
             for (int k = 0; k < KEYS; k++)
                 last_seen[u][k] = 1'b0;
-        ctrl_pending = 1'b0;
-        bist_pending = 8'd0;
+        // a write in a frame that may go either way stays unsure until judged
+        if (!either_open) begin
+            ctrl_pending = 1'b0;
+            bist_pending = 8'd0;
+        end
     endfunction
 
     // ========================================================================
@@ -417,12 +421,15 @@
                 fail("dec_valid, res_valid or dec_recirc high while the core logic is in reset");
             if (dec_stall !== 1'b1)
                 fail("dec_stall low while the core logic is in reset");
+            check_idle_result(c);
             high_run = 0;
             low_run  = 0;
             return;
         end
-        if (c <= core_fall + 1)
+        if (c <= core_fall + 1) begin
+            check_idle_result(c);
             return;
+        end
         if (log_on)
             stall_log[c] = dec_stall === 1'b1;
 
@@ -490,6 +497,25 @@
         check_stall(c);
     endfunction
 
+    // The result port rule in the cycles around a core reset that the
+    // scoreboard skips. Power-up is left out, since the result lanes hold no
+    // defined value until the first core reset has reached them.
+    longint idle_result_checks = 0;
+
+    function automatic void check_idle_result(longint c);
+        if (core_fall == 0 || res_valid !== 1'b0)
+            return;
+        idle_result_checks++;
+        if (res_unit_valid === 8'd0 && res_data === '0)
+            return;
+        for (int u = 0; u < UNITS; u++)
+            if (res_unit_valid[u] !== 1'b0 || res_data[64 * u +: 64] !== 64'd0) begin
+                fail($sformatf("res_valid 0 at edge %0d after core_rst_n fell: unit %0d res_unit_valid %b res_data %h",
+                               c - core_fall, u, res_unit_valid[u], res_data[64 * u +: 64]));
+                return;
+            end
+    endfunction
+
     function automatic void check_result(expect_t e);
         bit [511:0] difference;
         if (res_tag !== e.o.tag || res_unit_valid !== e.o.unit_valid) begin
@@ -777,6 +803,64 @@
         end
     end
 
+    // pin times that the ring's core reset rules are judged by
+    realtime core_fall_time   = 0.0;
+    realtime core_rise_time   = 0.0;
+    realtime core_run_time    = 0.0;
+    int      core_high_edges  = 0;
+    realtime ring_taken_time  = 0.0;
+    realtime ring_answer_time = 0.0;
+    bit      ring_out_before  = 1'b0;
+
+    always @(negedge core_rst_n)
+        core_fall_time = $realtime;
+
+    always @(posedge core_rst_n)
+        core_rise_time = $realtime;
+
+    // the 4th edge after the rise, from which the top logic runs again
+    always @(posedge core_clk) begin
+        core_high_edges = (core_rst_n === 1'b1) ? core_high_edges + 1 : 0;
+        if (core_high_edges == 4)
+            core_run_time = $realtime;
+    end
+
+    // node 0 takes the last byte at this edge, and the answer's first byte
+    // is seen on ring_out at this falling edge
+    always @(posedge ring_clk)
+        if (ring_in_valid === 1'b1)
+            ring_taken_time = $realtime;
+
+    always @(negedge ring_clk) begin
+        if (ring_out_valid === 1'b1 && !ring_out_before)
+            ring_answer_time = $realtime;
+        ring_out_before = ring_out_valid === 1'b1;
+    end
+
+    // Each node passes a byte on after one cycle, and the top's output
+    // register adds one, so node n takes the last byte n cycles after node 0,
+    // and its answer leaves it 9 - n cycles before the top's register.
+    function automatic realtime taken_at(int node);
+        return ring_taken_time + node * ring_period;
+    endfunction
+
+    function automatic realtime answered_at(int node);
+        return ring_answer_time - ring_period / 2.0 - (UNITS + 1 - node) * ring_period;
+    endfunction
+
+    // How the last frame met the core reset. A pin change within 100 ps of
+    // an edge may count on either side of it.
+    localparam int MET_LOW    = 0;  // taken while core_rst_n was low
+    localparam int MET_ACCESS = 1;  // taken before the fall, answered after it
+    localparam int MET_BEFORE = 2;  // answered before the fall
+    localparam int MET_RISE   = 3;  // taken up to 4 ring cycles after the rise
+    localparam int MET_LATE   = 4;  // taken more than 4 ring cycles after it
+    localparam int MET_NONE   = 5;
+
+    string     met_name [MET_NONE + 1] = '{"low", "access", "before", "rise", "late", "none"};
+    int        ring_met     = MET_NONE;
+    bit        ring_settled = 1'b0;
+
     // one frame, returns 1 when a frame came back
     task automatic ring_frame(input bit [7:0] bytes [7], output frame_t back, output longint delay, output bit got);
         longint first;
@@ -853,7 +937,7 @@
             bytes[3 + i] = data[8 * i +: 8];
         u = node - 1;
 
-        if (mode == M_MODEL) begin
+        if (mode == M_MODEL || mode == M_EITHER) begin
             model.access(node, write, address, data, cyc - 5, refused_before, value_before);
             free_lowest  = model.free_low(cyc - 5);
             free_highest = model.free_high(cyc - 5);
@@ -864,6 +948,7 @@
                 bist_pending[u] = 1'b1;
         end
 
+        either_open = mode == M_EITHER;
         ring_frame(bytes, back, delay, got);
 
         ring_status = 2'b00;
@@ -877,6 +962,7 @@
             fail($sformatf("no frame back for node %0d address %h", node, address));
             ctrl_pending = 1'b0;
             bist_pending = 8'd0;
+            either_open  = 1'b0;
             return;
         end
         frames_done++;
@@ -905,8 +991,13 @@
             if (ring_status != 2'b10)
                 fail($sformatf("node %0d address %h write %b: status %b, expected refused", node, address, write, ring_status));
         end else if (mode == M_EITHER) begin
+            ring_met = MET_NONE;
             if (ring_status != 2'b10 && ring_status != 2'b01)
                 fail($sformatf("node %0d address %h: status %b", node, address, ring_status));
+            else if (core_rst_n !== 1'b1 || core_rise_time > ring_taken_time - 10.5 * ring_period)
+                judge_reset_frame(node, write, address, data, value, value_before, refused_before);
+            else if (ring_status == 2'b01 && write)
+                model.commit_write(node, address, data, cyc - 5);
         end else begin
             model.access(node, write, address, data, cyc - 5, refused_after, value_after);
             if (refused_before == refused_after && ring_status != (refused_before ? 2'b10 : 2'b01))
@@ -919,6 +1010,134 @@
         end
         ctrl_pending = 1'b0;
         bist_pending = 8'd0;
+        either_open  = 1'b0;
+    endtask
+
+    function automatic string apart(realtime difference);
+        return (difference < 0.0) ? $sformatf("%0.3f ns before", -difference) : $sformatf("%0.3f ns after", difference);
+    endfunction
+
+    // registers that change only through the ring
+    function automatic bit ring_only(int node, bit [7:0] address);
+        if (node == 0)
+            return address == 8'h00 || address == 8'h02 || (address >= 8'h20 && address < 8'h40);
+        return node <= UNITS && address >= 8'h08 && address < 8'h0C;
+    endfunction
+
+    // A frame that meets a core reset, core_rst_n low at some time from 4
+    // ring cycles before it is sent until it is back, may come back either
+    // way, and is judged by the reset rules. Taken while core_rst_n is low it
+    // is refused; taken more than 4 ring cycles after the rise, or answered
+    // before the fall, it is served; it is answered within 64 ring cycles.
+    // For a register that only the ring changes, a refused frame leaves the
+    // model as the reset left it, a done read returns the value before or
+    // after the reset, and a done write is in effect after the reset unless
+    // its access came before it. Reading the reset value, or replacing it,
+    // takes an access after the core logic runs again, so the core must run
+    // again before the answer leaves the node.
+    task automatic judge_reset_frame(int node, bit write, bit [7:0] address, bit [31:0] data, bit [31:0] value,
+                                     bit [31:0] value_before, bit refused_before);
+        realtime   sent;
+        realtime   taken;
+        realtime   answered;
+        bit        low;
+        bit        ran;
+        bit        refused_after;
+        bit [31:0] value_after;
+        bit [31:0] value_reset;
+        bit [31:0] read_back;
+        bit [7:0]  bytes [7];
+        frame_t    back;
+        longint    delay;
+        longint    sent_core;
+        longint    back_core;
+        bit        got;
+        string     what;
+
+        ring_settled = 1'b0;
+        if (node > UNITS)
+            return;
+        sent     = ring_taken_time - 6.5 * ring_period;
+        taken    = taken_at(node);
+        answered = answered_at(node);
+        low      = core_fall_time <= taken - 0.1 && (core_rst_n !== 1'b1 || core_rise_time >= taken + 0.1);
+        ran      = core_run_time > core_fall_time && core_run_time <= answered;
+        what     = $sformatf("node %0d address %h %s taken %s and answered %s the fall of core_rst_n, low %s",
+                             node, address, write ? "write" : "read", apart(taken - core_fall_time),
+                             apart(answered - core_fall_time),
+                             (core_rst_n === 1'b1 && core_rise_time > core_fall_time)
+                                 ? $sformatf("for %0.3f ns", core_rise_time - core_fall_time) : "still");
+        if (low)
+            ring_met = MET_LOW;
+        else if (core_fall_time >= answered + 0.1)
+            ring_met = MET_BEFORE;
+        else if (core_fall_time > taken - 0.1)
+            ring_met = MET_ACCESS;
+        else if (taken < core_rise_time + 4 * ring_period + 0.1)
+            ring_met = MET_RISE;
+        else
+            ring_met = MET_LATE;
+
+        // status
+        if (ring_met == MET_LOW && ring_status != 2'b10)
+            fail($sformatf("%s: done, expected refused", what));
+        if ((ring_met == MET_BEFORE || ring_met == MET_LATE) && ring_only(node, address) && !refused_before
+            && ring_status != 2'b01)
+            fail($sformatf("%s: refused, expected done", what));
+        if (answered - taken > 64 * ring_period)
+            fail($sformatf("%s: answered %0.1f ring cycles after it was taken", what, (answered - taken) / ring_period));
+        if (ring_status != 2'b01 || !ring_only(node, address))
+            return;
+
+        // done read
+        model.access(node, 1'b0, address, data, cyc - 5, refused_after, value_after);
+        if (!write) begin
+            if (value != value_before && value != value_after)
+                fail($sformatf("%s: read %h, expected %h from before the reset or %h after it", what, value,
+                               value_before, value_after));
+            else if (value != value_before && !ran)
+                fail($sformatf("%s: read the reset value %h before the core logic ran again", what, value));
+            return;
+        end
+
+        // done write, the reset before the frame
+        if (core_fall_time < sent) begin
+            if (!ran)
+                fail($sformatf("%s: done before the core logic ran again", what));
+            model.commit_write(node, address, data, cyc - 5);
+            return;
+        end
+
+        // done write, the reset during the frame: read back once the core runs
+        while (core_rst_n !== 1'b1)
+            @(negedge ring_clk);
+        sent_core = ring_sent_core;
+        back_core = ring_back_core;
+        bytes[0] = node;
+        bytes[1] = 8'd0;
+        bytes[2] = address;
+        for (int i = 0; i < 4; i++)
+            bytes[3 + i] = data[8 * i +: 8];
+        ring_frame(bytes, back, delay, got);
+        ring_sent_core = sent_core;
+        ring_back_core = back_core;
+        if (!got || back.b[1][2:1] != 2'b01) begin
+            fail($sformatf("%s: read back after the reset %s", what, got ? "refused" : "lost"));
+            return;
+        end
+        for (int i = 0; i < 4; i++)
+            read_back[8 * i +: 8] = back.b[3 + i];
+        model.access(node, 1'b0, address, data, cyc - 5, refused_after, value_reset);
+        if (read_back == value_reset)
+            return;
+        model.commit_write(node, address, data, cyc - 5);
+        model.access(node, 1'b0, address, data, cyc - 5, refused_after, value_after);
+        ring_settled = 1'b1;
+        if (read_back != value_after)
+            fail($sformatf("%s: reads %h after the reset, expected the reset value %h or the written %h", what,
+                           read_back, value_reset, value_after));
+        else if (!ran)
+            fail($sformatf("%s: in effect after the reset, but answered before the core logic ran again", what));
     endtask
 
     function automatic void check_read(int node, bit [7:0] address, bit [31:0] value, bit [31:0] before_value,
@@ -1503,6 +1722,213 @@
         drain();
     endtask
 
+    // ========================================================================
+    // Ring frames around short core resets
+    // ========================================================================
+
+    // Each point sends one frame and drives core_rst_n low for a number of
+    // core edges, the fall placed by a step of a quarter core cycle from the
+    // last rising core edge before the node takes the frame's last byte.
+    // Both pin changes fall at the same point of the core cycle, an eighth
+    // of it or more from a rising edge, so that each edge counts as the
+    // interface says. The phase between the clocks moves from frame to
+    // frame, so the steps cover the ring period finely.
+    localparam int SWEEP_KINDS     = 4;
+    localparam int SWEEP_UNIT_NODE = 8;
+    localparam real SWEEP_AFTER    = 7.0;  // ring cycles after the node takes the last byte
+
+    int        sweep_node [SWEEP_KINDS]    = '{0, 0, SWEEP_UNIT_NODE, SWEEP_UNIT_NODE};
+    bit        sweep_write [SWEEP_KINDS]   = '{1'b1, 1'b0, 1'b1, 1'b0};
+    bit [7:0]  sweep_address [SWEEP_KINDS] = '{8'h00, 8'h02, 8'h0A, 8'h0A};
+    bit [31:0] sweep_preset [SWEEP_KINDS]  = '{32'h0000_0001, 32'h0000_1234, 32'h0000_0000, 32'h0001_2345};
+    bit [31:0] sweep_data [SWEEP_KINDS]    = '{32'h0000_0000, 32'hDEAD_BEEF, 32'h0001_C3A5, 32'hDEAD_BEEF};
+
+    // points by how the frame met the reset, refused and done
+    int        sweep_count [SWEEP_KINDS][9][MET_NONE + 1][2];
+    int        sweep_effect [SWEEP_KINDS][9];
+    int        sweep_points = 0;
+    int        sweep_misses = 0;
+
+    // drives the reset of one point, the frame's first byte going out at the
+    // next falling ring edge
+    task automatic sweep_reset(int node, int length, int step, output realtime predicted);
+        longint period;
+        longint first_edge;
+        longint now;
+        longint taken;
+        longint last_edge;
+        longint offset;
+        longint fall;
+        int     quarter;
+        period     = $rtoi(core_period * 1000.0 + 0.5);
+        first_edge = $rtoi(core_low * 1000.0 + 0.5);
+        now        = $rtoi($realtime * 1000.0 + 0.5);
+        taken      = now + $rtoi((7.5 + node) * ring_period * 1000.0 + 0.5);
+        last_edge  = first_edge + (taken - first_edge) / period * period;
+        quarter    = ((step % 4) + 4) % 4;
+        offset     = $rtoi((quarter + 0.5) * period / 4.0 + 0.5);
+        fall       = last_edge + (step - quarter) / 4 * period + offset;
+        predicted  = now / 1000.0 + ring_period;
+        if (fall <= now) begin
+            fail($sformatf("sweep: step %0d falls before the frame is sent", step));
+            return;
+        end
+
+        #((fall - now) / 1000.0);
+        core_rst_n = 1'b0;
+        core_fall  = cyc;
+        core_rise  = 1000000000;
+        on_core_reset();
+        repeat (length) @(posedge core_clk);
+        #(offset / 1000.0);
+        core_rst_n = 1'b1;
+        core_rise  = cyc;
+    endtask
+
+    task automatic sweep_point(int kind, int length, int step);
+        int        node;
+        bit        write;
+        bit [7:0]  address;
+        realtime   predicted;
+        realtime   sent;
+        int        errors_before;
+        bit [1:0]  status;
+        bit [31:0] value;
+        bit [31:0] expected;
+        bit        refused;
+        errors_before = errors;
+        node    = sweep_node[kind];
+        write   = sweep_write[kind];
+        address = sweep_address[kind];
+
+        // the register as the frame finds it
+        if (!write)
+            write_reg(node, address, sweep_preset[kind]);
+        else if (node == 0 && !model.hold)
+            hold(1'b1);
+
+        @(negedge ring_clk);
+        fork
+            reg_access(node, write, address, sweep_data[kind], M_EITHER);
+            sweep_reset(node, length, step, predicted);
+            begin
+                wait (ring_in_valid === 1'b1);
+                sent = $realtime;
+            end
+        join
+        if (sent < predicted - 0.001 || sent > predicted + 0.001)
+            fail($sformatf("sweep: frame sent at %0.3f ns, expected %0.3f", sent, predicted));
+        if (ring_met == MET_NONE)
+            fail($sformatf("sweep: frame for node %0d did not meet the reset of step %0d", node, step));
+        else
+            sweep_count[kind][length][ring_met][ring_status == 2'b01]++;
+        if (ring_settled)
+            sweep_effect[kind][length]++;
+        status = ring_status;
+        value  = ring_value;
+
+        // the register once the core runs again
+        model.access(node, 1'b0, address, 32'd0, cyc - 5, refused, expected);
+        read_reg(node, address);
+        if (write && status == 2'b10 && ring_status == 2'b01 && ring_value != expected)
+            fail($sformatf("sweep: node %0d address %h write refused around a reset of %0d edges, step %0d, reads %h after it, expected %h",
+                           node, address, length, step, ring_value, expected));
+        if (node == 0 && address == 8'h00 && model.hold && dec_stall !== 1'b1)
+            fail($sformatf("sweep: dec_stall low with HOLD set after a reset of %0d edges, step %0d", length, step));
+
+        sweep_points++;
+        if (errors == errors_before)
+            return;
+        sweep_misses++;
+        if (sweep_misses <= 20)
+            $display("sweep miss: node %0d %s %h, %0d edges, step %0d: status %b, data %h, register after the reset %h",
+                     node, write ? "write" : "read", address, length, step, status, value, ring_value);
+
+        // the register set as the model has it, so that misses do not carry over
+        model.access(node, 1'b0, address, 32'd0, cyc - 5, refused, expected);
+        write_reg(node, address, expected);
+    endtask
+
+    // CTRL written and MAX_AGE read at node 0, an instruction word written
+    // and read at a unit's node, around resets of 4 to 8 edges
+    task automatic test_ring_core_reset();
+        int first;
+        int last;
+        bring_up();
+        core_cycles(20);
+
+        // from the rise more than 4 ring cycles before the node takes the
+        // last byte to the fall some cycles after the answer
+        for (int kind = 0; kind < SWEEP_KINDS; kind++)
+            for (int length = 4; length <= 8; length++) begin
+                first = -$rtoi((length * core_period + 4.5 * ring_period) * 4.0 / core_period);
+                last  = $rtoi(SWEEP_AFTER * ring_period * 4.0 / core_period);
+                for (int step = first; step <= last; step++)
+                    sweep_point(kind, length, step);
+            end
+
+        // every way of meeting the reset seen, and the counts
+        for (int kind = 0; kind < SWEEP_KINDS; kind++)
+            for (int length = 4; length <= 8; length++) begin
+                for (int m = MET_LOW; m <= MET_LATE; m++)
+                    if (sweep_count[kind][length][m][0] + sweep_count[kind][length][m][1] == 0)
+                        fail($sformatf("sweep: node %0d address %h, %0d edges: no frame met the reset as '%s'",
+                                       sweep_node[kind], sweep_address[kind], length, met_name[m]));
+                $display("ring_core_reset: node %0d %s %h, %0d edges, refused/done: low %0d/%0d, access %0d/%0d, before %0d/%0d, rise %0d/%0d, late %0d/%0d%s",
+                         sweep_node[kind], sweep_write[kind] ? "write" : "read", sweep_address[kind], length,
+                         sweep_count[kind][length][MET_LOW][0], sweep_count[kind][length][MET_LOW][1],
+                         sweep_count[kind][length][MET_ACCESS][0], sweep_count[kind][length][MET_ACCESS][1],
+                         sweep_count[kind][length][MET_BEFORE][0], sweep_count[kind][length][MET_BEFORE][1],
+                         sweep_count[kind][length][MET_RISE][0], sweep_count[kind][length][MET_RISE][1],
+                         sweep_count[kind][length][MET_LATE][0], sweep_count[kind][length][MET_LATE][1],
+                         sweep_write[kind] ? $sformatf(", applied after the fall %0d", sweep_effect[kind][length]) : "");
+            end
+        $display("ring_core_reset: %0d points, %0d with errors", sweep_points, sweep_misses);
+    endtask
+
+    // ========================================================================
+    // Result port through a core reset in traffic
+    // ========================================================================
+
+    // SET on both lanes of every unit, a header every cycle on every unit,
+    // and the reset 50 headers in, so that every lane holds a result when it
+    // falls. observe() checks res_unit_valid and res_data against zero in
+    // every cycle without res_valid.
+    task automatic test_result_reset();
+        bit [255:0] field;
+        longint     base;
+        longint     checks;
+        bring_up();
+        core_cycles(20);
+        checks = idle_result_checks;
+        for (int length = 4; length <= 8; length++) begin
+            for (int u = 0; u < UNITS; u++) begin
+                write_reg(0, 8'h20 + 4 * u, {21'd0, 4'd2, 4'd1, 3'd0});
+                write_reg(u + 1, 8'h08, 32'h0_0024);
+            end
+            hold(1'b0);
+            core_cycles(8);
+
+            // a header every cycle, the reset 50 cycles in
+            base = cyc + 4;
+            for (int k = 0; k < 80; k++) begin
+                field = '0;
+                field[31:0]  = 32'((base + k) % 1024);
+                field[63:32] = 32'h1111_1111;
+                field[95:64] = 32'h2222_2222;
+                queue_packet(make_header(field, ts_next, 8'hFF, 16'h0000), base + k, 1'b1);
+                ts_next++;
+            end
+            while (cyc < base + 50)
+                @(negedge core_clk);
+            if (res_valid !== 1'b1 || res_unit_valid !== 8'hFF)
+                fail($sformatf("result_reset: res_valid %b res_unit_valid %b ahead of the reset", res_valid, res_unit_valid));
+            core_reset(length);
+            drain();
+        end
+        $display("result_reset: %0d cycles without res_valid checked around the resets", idle_result_checks - checks);
+    endtask
+
     // ring reset alone in mid-traffic
     task automatic test_ring_reset();
         bit [7:0] bytes [7];
@@ -2779,6 +3205,8 @@
             "ageout":     begin max_cycles = 30000;  test_ageout();         end
             "core_reset": begin max_cycles = 60000;  test_core_reset();     end
             "ring_reset": begin max_cycles = 30000;  test_ring_reset();     end
+            "ring_core_reset": begin max_cycles = 4000000; test_ring_core_reset(); end
+            "result_reset":    begin max_cycles = 40000;   test_result_reset();    end
             "registers":  begin max_cycles = 80000;  test_registers();      end
             "bist":       begin max_cycles = 40000;  test_bist();           end
             "protocol":   begin max_cycles = 40000;  test_protocol();       end
