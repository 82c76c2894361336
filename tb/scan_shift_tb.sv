// ============================================================================
// scan_shift_tb.sv  --  scan chain flush test of both levels
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    import scan_chains_pkg::*;

    // ========================================================================
    // Clocks and controls
    // ========================================================================

    // shift mode runs both clocks at 10 ns
    localparam real PERIOD = 10.0;
    localparam int  CYCLES = MAX_LENGTH + 256;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;

    always #(PERIOD / 2.0) core_clk = ~core_clk;
    always #(PERIOD / 2.0) ring_clk = ~ring_clk;

    reg  [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // ========================================================================
    // Design
    // ========================================================================

`ifdef SCAN_TOP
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

    salu dut (
        .hdr_valid      (1'b0),
        .hdr_replay     (1'b0),
        .hdr_field      (256'd0),
        .hdr_timestamp  (32'd0),
        .hdr_tag        (16'd0),
        .hdr_unit_en    (8'd0),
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
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (1'b1),
        .ring_rst_n     (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    wire [9:0]  hz_index;
    wire [3:0]  hz_match;
    wire        res_valid;
    wire [63:0] res_data;
    wire        ctl_bist_busy;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;

    salu_unit dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (1'b1),
        .ring_rst_n     (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .xb_valid       (1'b0),
        .xb_index       (32'd0),
        .xb_opa         (32'd0),
        .xb_opb         (32'd0),
        .xb_instr_sel   (2'd0),
        .hz_index       (hz_index),
        .hz_match       (hz_match),
        .cm_valid       (1'b0),
        .cm_commit      (1'b0),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .ctl_idle       (1'b0),
        .ctl_bist_busy  (ctl_bist_busy),
        .ring_address   (4'd1),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid)
    );
`endif

    // ========================================================================
    // Shift
    // ========================================================================

    // Bit i of a chain's pattern is on scan_in for rising edge i, and what
    // scan_out shows after edge i is kept as seen[i].
    logic pattern [CHAINS][CYCLES];
    logic seen    [CHAINS][CYCLES];

    // A bit changes with probability 1/4, which keeps the top's run short
    // and still tells every delay apart.
    initial begin
        bit [31:0] state;
        bit        value;
        for (int c = 0; c < CHAINS; c++) begin
            state = 32'h1234_5678 ^ (c * 32'h9E37_79B9);
            value = 1'b0;
            for (int i = 0; i < CYCLES; i++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                value ^= state[0] & state[1];
                pattern[c][i] = value;
            end
        end

        for (int i = 0; i < CYCLES; i++) begin
            @(negedge core_clk);
            if (i > 0)
                for (int c = 0; c < CHAINS; c++)
                    seen[c][i - 1] = scan_out[c];
            for (int c = 0; c < CHAINS; c++)
                scan_in[c] = pattern[c][i];
        end
        @(negedge core_clk);
        for (int c = 0; c < CHAINS; c++)
            seen[c][CYCLES - 1] = scan_out[c];

        report();
        $finish;
    end

    // ========================================================================
    // Results
    // ========================================================================

    // True when scan_out after edge i + delay - 1 equals bit i, inverted
    // if asked, over every bit that the run can see.
    function automatic bit shifts(int c, int delay, bit invert);
        for (int i = 0; i + delay - 1 < CYCLES; i++)
            if (seen[c][i + delay - 1] !== (pattern[c][i] ^ invert))
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic report();
        int failures;
        int measured;
        bit measured_invert;
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            measured        = 0;
            measured_invert = 1'b0;
            if (shifts(c, LENGTH[c], INVERT[c])) begin
                measured        = LENGTH[c];
                measured_invert = INVERT[c];
            end else begin
                for (int delay = 1; delay <= MAX_LENGTH + 32 && measured == 0; delay++)
                    for (int invert = 0; invert < 2 && measured == 0; invert++)
                        if (shifts(c, delay, invert[0])) begin
                            measured        = delay;
                            measured_invert = invert[0];
                        end
            end
            if (measured == LENGTH[c] && measured_invert == INVERT[c]) begin
                $display("CHAIN %0d clock %s length %0d measured %0d invert %0d result PASS",
                         c, RING[c] ? "ring_clk" : "core_clk", LENGTH[c], measured, measured_invert);
            end else begin
                failures++;
                $display("CHAIN %0d clock %s length %0d measured %0d invert %0d result FAIL",
                         c, RING[c] ? "ring_clk" : "core_clk", LENGTH[c], measured, measured_invert);
            end
        end
        if (failures == 0)
            $display("SCAN PASS %0d chains", CHAINS);
        else
            $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    endtask

endmodule
