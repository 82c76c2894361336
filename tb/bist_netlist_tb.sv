// ============================================================================
// bist_netlist_tb.sv  --  BIST over the ring and cleared pairs
// ============================================================================

`timescale 1ns/1ps

module bist_netlist_tb;

    localparam int  UNITS       = 8;
    localparam int  PAIRS       = 1024;
    localparam real CORE_PERIOD = 0.943;
    localparam real RING_PERIOD = 4.0;
    localparam int  POLLS       = 40;
    localparam int  BIST_CYCLES = 1500;

    // ========================================================================
    // Clocks and design
    // ========================================================================

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #(RING_PERIOD / 4.0);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    reg          core_rst_n    = 1'b0;
    reg          ring_rst_n    = 1'b0;
    reg          hdr_valid     = 1'b0;
    reg  [255:0] hdr_field     = '0;
    reg  [31:0]  hdr_timestamp = '0;
    reg  [15:0]  hdr_tag       = '0;
    reg  [7:0]   hdr_unit_en   = '0;
    reg  [7:0]   ring_in_data  = '0;
    reg          ring_in_valid = 1'b0;

    wire         dec_valid;
    wire [15:0]  dec_tag;
    wire         dec_recirc;
    wire [7:0]   dec_unit_mask;
    wire         dec_stall;
    wire         res_valid;
    wire [15:0]  res_tag;
    wire [7:0]   res_unit_valid;
    wire [511:0] res_data;
    wire [7:0]   ring_out_data;
    wire         ring_out_valid;
    wire [35:0]  scan_out;

    salu dut (
        .hdr_valid      (hdr_valid),
        .hdr_replay     (1'b0),
        .hdr_field      (hdr_field),
        .hdr_timestamp  (hdr_timestamp),
        .hdr_tag        (hdr_tag),
        .hdr_unit_en    (hdr_unit_en),
        .hdr_instr_sel  (16'd0),
        .dec_valid      (dec_valid),
        .dec_tag        (dec_tag),
        .dec_recirc     (dec_recirc),
        .dec_unit_mask  (dec_unit_mask),
        .dec_stall      (dec_stall),
        .res_valid      (res_valid),
        .res_tag        (res_tag),
        .res_unit_valid (res_unit_valid),
        .res_data       (res_data),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (36'd0),
        .scan_out       (scan_out)
    );

    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 40)
            $display("ERROR %0t: %s", $time, text);
    endfunction

    // ========================================================================
    // Ring host
    // ========================================================================

    bit [7:0] rx_bytes [$];
    bit [7:0] rx_frame [7];
    bit       rx_ready = 1'b0;

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if ($isunknown(ring_out_data))
                fail("ring_out_data unknown in a frame");
            rx_bytes.push_back(ring_out_data);
            if (rx_bytes.size() == 7) begin
                for (int i = 0; i < 7; i++)
                    rx_frame[i] = rx_bytes[i];
                rx_ready = 1'b1;
                rx_bytes.delete();
            end
        end else begin
            if (ring_out_valid !== 1'b0 && ring_rst_n)
                fail("ring_out_valid unknown");
            if (rx_bytes.size() != 0)
                fail($sformatf("ring frame of %0d bytes", rx_bytes.size()));
            rx_bytes.delete();
        end
    end

    // One access; status 01 done, 10 refused, 11 no frame back.
    task automatic access(input int node, input bit write, input bit [7:0] address, input bit [31:0] data,
                          output bit [1:0] status, output bit [31:0] value);
        bit [7:0] bytes [7];
        bit       got;
        bytes[0] = node;
        bytes[1] = {7'd0, write};
        bytes[2] = address;
        for (int i = 0; i < 4; i++)
            bytes[3 + i] = data[8 * i +: 8];

        @(negedge ring_clk);
        rx_ready = 1'b0;
        for (int i = 0; i < 7; i++) begin
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[i];
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;

        got = 1'b0;
        for (int i = 0; i < 100 && !got; i++) begin
            @(negedge ring_clk);
            got = rx_ready;
        end
        status = 2'b11;
        value  = 32'd0;
        if (!got) begin
            fail($sformatf("no frame back for node %0d address %h", node, address));
            return;
        end
        if (rx_frame[0] != bytes[0] || rx_frame[2] != bytes[2] || rx_frame[1][0] != write)
            fail($sformatf("frame for node %0d address %h came back as %h %h %h", node, address,
                           rx_frame[0], rx_frame[1], rx_frame[2]));
        status = rx_frame[1][2:1];
        for (int i = 0; i < 4; i++)
            value[8 * i +: 8] = rx_frame[3 + i];
        @(negedge ring_clk);
    endtask

    task automatic write_register(int node, bit [7:0] address, bit [31:0] data);
        bit [1:0]  status;
        bit [31:0] value;
        access(node, 1'b1, address, data, status, value);
        if (status != 2'b01)
            fail($sformatf("write of node %0d address %h: status %b", node, address, status));
    endtask

    // BIST running time, from the units' busy outputs
    wire [UNITS-1:0] unit_busy;

`ifdef BIST_TOP_NETLIST
    assign unit_busy = {dut.\g_unit[7].u_unit .ctl_bist_busy, dut.\g_unit[6].u_unit .ctl_bist_busy,
                        dut.\g_unit[5].u_unit .ctl_bist_busy, dut.\g_unit[4].u_unit .ctl_bist_busy,
                        dut.\g_unit[3].u_unit .ctl_bist_busy, dut.\g_unit[2].u_unit .ctl_bist_busy,
                        dut.\g_unit[1].u_unit .ctl_bist_busy, dut.\g_unit[0].u_unit .ctl_bist_busy};
`else
    assign unit_busy = dut.unit_bist_busy;
`endif

    int busy_cycles [UNITS];

    initial
        foreach (busy_cycles[u])
            busy_cycles[u] = 0;

    always @(negedge core_clk)
        for (int u = 0; u < UNITS; u++)
            if (unit_busy[u] !== 1'b0)
                busy_cycles[u]++;

    // ========================================================================
    // Read-back traffic and results
    // ========================================================================

    int        results        = 0;
    int        nonzero_pairs  [UNITS];
    int        missing_pairs  [UNITS];
    int        deferred       = 0;
    bit [15:0] expected_tag   = 16'd0;
    bit        traffic        = 1'b0;

    always @(negedge core_clk) begin
        if (traffic && dec_valid === 1'b1 && dec_recirc !== 1'b0)
            deferred++;
        if (traffic && res_valid === 1'b1) begin
            if (res_tag !== expected_tag)
                fail($sformatf("result tag %h, expected %h", res_tag, expected_tag));
            for (int u = 0; u < UNITS; u++) begin
                if (res_unit_valid[u] !== 1'b1)
                    missing_pairs[u]++;
                else if (res_data[64 * u +: 64] !== 64'd0)
                    nonzero_pairs[u]++;
            end
            expected_tag++;
            results++;
        end else if (traffic && res_valid !== 1'b0) begin
            fail("res_valid unknown");
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    bit [1:0]  status;
    bit [31:0] value;
    bit [7:0]  started;
    bit [7:0]  passed;
    int        polls;

    initial begin
        foreach (nonzero_pairs[u]) begin
            nonzero_pairs[u] = 0;
            missing_pairs[u] = 0;
        end

        // resets with clocks running
        repeat (8) @(negedge ring_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) @(negedge ring_clk);

        // hold and wait for the stage to be idle
        write_register(0, 8'h00, 32'd1);
        polls = 0;
        do begin
            access(0, 1'b0, 8'h01, 32'd0, status, value);
            polls++;
        end while ((status != 2'b01 || !value[5]) && polls < POLLS);
        if (!value[5])
            fail($sformatf("stage not idle after %0d polls, STATUS %h", polls, value));

        // start every unit, then poll each until done
        started = '0;
        passed  = '0;
        for (int u = 0; u < UNITS; u++) begin
            access(u + 1, 1'b1, 8'h01, 32'd1, status, value);
            started[u] = status == 2'b01;
            if (!started[u])
                fail($sformatf("BIST start on unit %0d: status %b", u, status));
        end
        for (int u = 0; u < UNITS; u++) begin
            polls = 0;
            do begin
                access(u + 1, 1'b0, 8'h01, 32'd0, status, value);
                polls++;
            end while (status == 2'b01 && value[0] && polls < POLLS);
            passed[u] = started[u] && status == 2'b01 && value[1] && !value[0] && value[5:2] == 4'd0
                        && busy_cycles[u] > 0 && busy_cycles[u] < BIST_CYCLES;
            $display("BIST unit %0d started %0d status %b register %h polls %0d busy %0d result %s", u, started[u],
                     status, value[5:0], polls, busy_cycles[u], passed[u] ? "PASS" : "FAIL");
        end

        // instruction word 0: both lanes KEEP, result the old pair
        for (int u = 0; u < UNITS; u++)
            write_register(u + 1, 8'h08, 32'h1_0000);
        write_register(0, 8'h00, 32'd0);
        polls = 0;
        while (dec_stall !== 1'b0 && polls < 100) begin
            @(negedge core_clk);
            polls++;
        end
        if (dec_stall !== 1'b0)
            fail("dec_stall still high after HOLD was cleared");

        // every pair of every unit, index from field 0
        traffic = 1'b1;
        for (int i = 0; i < PAIRS; i++) begin
            @(negedge core_clk);
            hdr_valid     = 1'b1;
            hdr_field     = '0;
            hdr_field[31:0] = i;
            hdr_timestamp = i + 1;
            hdr_tag       = i;
            hdr_unit_en   = 8'hFF;
        end
        @(negedge core_clk);
        hdr_valid = 1'b0;
        repeat (40) @(negedge core_clk);

        for (int u = 0; u < UNITS; u++)
            $display("READBACK unit %0d pairs %0d nonzero %0d missing %0d result %s", u, results,
                     nonzero_pairs[u], missing_pairs[u],
                     (results == PAIRS && nonzero_pairs[u] == 0 && missing_pairs[u] == 0 && deferred == 0) ? "PASS" : "FAIL");
        if (results != PAIRS)
            fail($sformatf("%0d results for %0d headers", results, PAIRS));
        if (deferred != 0)
            fail($sformatf("%0d read-back packets deferred", deferred));
        if (passed != 8'hFF)
            fail($sformatf("BIST passed on units %b only", passed));
        foreach (nonzero_pairs[u])
            if (nonzero_pairs[u] != 0 || missing_pairs[u] != 0)
                fail($sformatf("unit %0d: %0d pairs not zero, %0d not committed", u, nonzero_pairs[u], missing_pairs[u]));

        if (errors == 0)
            $display("BIST-SIM PASS %0d units", UNITS);
        else
            $error("BIST-SIM FAIL %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #2ms;
        $error("BIST-SIM FAIL watchdog");
        $finish;
    end

endmodule
