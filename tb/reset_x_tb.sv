// ============================================================================
// reset_x_tb.sv  --  control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    // ========================================================================
    // Clocks and inputs
    // ========================================================================

    localparam real CORE_PERIOD = 0.943;
    localparam real RING_PERIOD = 4.0;

    // rising edges after power-up before the outputs must be known
    localparam int SETTLE = 6;

    reg core_clk   = 1'b0;
    reg ring_clk   = 1'b0;
    reg core_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #(RING_PERIOD / 4.0);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Design and the outputs under check
    // ========================================================================

`ifdef RESET_TOP
    localparam int OUTPUTS = 9;
    localparam int RING_OUTPUT = 6;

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
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (36'd0),
        .scan_out       (scan_out)
    );

    // the units' commit inputs, from the top
    wire [7:0] cm_valid;
    wire [7:0] cm_commit;

`ifdef RESET_NETLIST
    assign cm_valid  = {dut.\g_unit[7].u_unit .cm_valid, dut.\g_unit[6].u_unit .cm_valid,
                        dut.\g_unit[5].u_unit .cm_valid, dut.\g_unit[4].u_unit .cm_valid,
                        dut.\g_unit[3].u_unit .cm_valid, dut.\g_unit[2].u_unit .cm_valid,
                        dut.\g_unit[1].u_unit .cm_valid, dut.\g_unit[0].u_unit .cm_valid};
    assign cm_commit = {dut.\g_unit[7].u_unit .cm_commit, dut.\g_unit[6].u_unit .cm_commit,
                        dut.\g_unit[5].u_unit .cm_commit, dut.\g_unit[4].u_unit .cm_commit,
                        dut.\g_unit[3].u_unit .cm_commit, dut.\g_unit[2].u_unit .cm_commit,
                        dut.\g_unit[1].u_unit .cm_commit, dut.\g_unit[0].u_unit .cm_commit};
`else
    assign cm_valid  = dut.cm_valid;
    assign cm_commit = dut.cm_commit;
`endif

    function automatic string output_name(int k);
        case (k)
            0: return "dec_valid";
            1: return "dec_recirc";
            2: return "dec_unit_mask";
            3: return "dec_stall";
            4: return "res_valid";
            5: return "res_unit_valid";
            6: return "ring_out_valid";
            7: return "cm_valid";
            default: return "cm_commit";
        endcase
    endfunction

    function automatic bit output_unknown(int k);
        case (k)
            0: return $isunknown(dec_valid);
            1: return $isunknown(dec_recirc);
            2: return $isunknown(dec_unit_mask);
            3: return $isunknown(dec_stall);
            4: return $isunknown(res_valid);
            5: return $isunknown(res_unit_valid);
            6: return $isunknown(ring_out_valid);
            7: return $isunknown(cm_valid);
            default: return $isunknown(cm_commit);
        endcase
    endfunction
`else
    localparam int OUTPUTS = 4;
    localparam int RING_OUTPUT = 3;

    wire [9:0]  hz_index;
    wire [3:0]  hz_match;
    wire        res_valid;
    wire [63:0] res_data;
    wire        ctl_bist_busy;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    wire [3:0]  scan_out;

    salu_unit dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (4'd0),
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

    function automatic string output_name(int k);
        case (k)
            0: return "hz_match";
            1: return "res_valid";
            2: return "ctl_bist_busy";
            default: return "ring_out_valid";
        endcase
    endfunction

    function automatic bit output_unknown(int k);
        case (k)
            0: return $isunknown(hz_match);
            1: return $isunknown(res_valid);
            2: return $isunknown(ctl_bist_busy);
            default: return $isunknown(ring_out_valid);
        endcase
    endfunction
`endif

    // ========================================================================
    // Monitor
    // ========================================================================

    // Both resets are low from time 0. Each output is counted at every
    // falling edge of its clock from the SETTLE-th rising edge on, through
    // all later phases.
    int  phase         = 1;
    int  core_edges    = 0;
    int  ring_edges    = 0;
    int  unknown_count [5][OUTPUTS];
    int  first_known   [OUTPUTS];
    int  checks        [5][OUTPUTS];

    initial begin
        foreach (unknown_count[p, k]) begin
            unknown_count[p][k] = 0;
            checks[p][k]        = 0;
        end
        foreach (first_known[k])
            first_known[k] = -1;
    end

    always @(posedge core_clk) core_edges <= core_edges + 1;
    always @(posedge ring_clk) ring_edges <= ring_edges + 1;

    always @(negedge core_clk) begin
        for (int k = 0; k < OUTPUTS; k++) begin
            if (k == RING_OUTPUT)
                continue;
            if (first_known[k] < 0 && !output_unknown(k))
                first_known[k] = core_edges;
            if (core_edges >= SETTLE) begin
                checks[phase][k]++;
                if (output_unknown(k))
                    unknown_count[phase][k]++;
            end
        end
    end

    always @(negedge ring_clk) begin
        if (first_known[RING_OUTPUT] < 0 && !output_unknown(RING_OUTPUT))
            first_known[RING_OUTPUT] = ring_edges;
        if (ring_edges >= SETTLE) begin
            checks[phase][RING_OUTPUT]++;
            if (output_unknown(RING_OUTPUT))
                unknown_count[phase][RING_OUTPUT]++;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic pulse_core(int low_edges);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (low_edges) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_ring(int low_edges);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (low_edges) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    initial begin
        // 1: power-up from X
        repeat (8) @(negedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (300) @(negedge core_clk);

        // 2: core reset alone
        phase = 2;
        pulse_core(6);
        repeat (300) @(negedge core_clk);

        // 3: ring reset alone
        phase = 3;
        pulse_ring(6);
        repeat (300) @(negedge core_clk);

        // 4: both, ring first
        phase = 4;
        fork
            pulse_ring(6);
            begin
                repeat (3) @(negedge core_clk);
                pulse_core(6);
            end
        join
        repeat (300) @(negedge core_clk);

        report();
        $finish;
    end

    task automatic report();
        int failures;
        failures = 0;
        for (int k = 0; k < OUTPUTS; k++) begin
            for (int p = 1; p <= 4; p++) begin
                bit ok;
                ok = checks[p][k] > 0 && unknown_count[p][k] == 0;
                if (!ok)
                    failures++;
                $display("OUTPUT %s phase %0d checked %0d unknown %0d first_known_edge %0d result %s",
                         output_name(k), p, checks[p][k], unknown_count[p][k], first_known[k],
                         ok ? "PASS" : "FAIL");
            end
        end
        if (failures == 0)
            $display("RESET PASS %0d outputs", OUTPUTS);
        else
            $error("RESET FAIL %0d checks", failures);
    endtask

endmodule
