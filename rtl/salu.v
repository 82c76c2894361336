// ============================================================================
// salu.v  --  Labuan-SALU top level
// ============================================================================

module salu #(
    parameter NUM_UNITS = 8
) (
    input  wire                      hdr_valid,
    input  wire                      hdr_replay,
    input  wire [255:0]              hdr_field,
    input  wire [31:0]               hdr_timestamp,
    input  wire [15:0]               hdr_tag,
    input  wire [NUM_UNITS-1:0]      hdr_unit_en,
    input  wire [2*NUM_UNITS-1:0]    hdr_instr_sel,
    output reg                       dec_valid,
    output wire [15:0]               dec_tag,
    output reg                       dec_recirc,
    output reg  [NUM_UNITS-1:0]      dec_unit_mask,
    output reg                       dec_stall,
    output reg                       res_valid,
    output wire [15:0]               res_tag,
    output reg  [NUM_UNITS-1:0]      res_unit_valid,
    output wire [64*NUM_UNITS-1:0]   res_data,
    input  wire [7:0]                ring_in_data,
    input  wire                      ring_in_valid,
    output reg  [7:0]                ring_out_data,
    output reg                       ring_out_valid,
    input  wire                      core_clk,
    input  wire                      ring_clk,
    input  wire                      core_rst_n,
    input  wire                      ring_rst_n,
    input  wire                      scan_en,
    input  wire                      test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4*NUM_UNITS+3:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [4*NUM_UNITS+3:0]    scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_reset_sync_n;
    wire ring_reset_sync_n;

    salu_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_sync_n)
    );

    salu_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .rst_out_n (ring_reset_sync_n)
    );

    // distribution registers
    reg core_reset_n;
    reg ring_reset_n;

    always @(posedge core_clk) begin
        core_reset_n <= core_reset_sync_n;
    end

    always @(posedge ring_clk) begin
        ring_reset_n <= ring_reset_sync_n;
    end

    // The units capture core_reset_n once more, so their result registers
    // settle one edge later than the top's. This copy keeps the result lanes
    // loading until then.
    reg unit_reset_n;

    always @(posedge core_clk) begin
        unit_reset_n <= core_reset_n;
    end

    // ========================================================================
    // Header register (cycle 0)
    // ========================================================================

    reg                     header_valid;
    reg                     header_replay;
    reg [255:0]             header_field;
    reg [31:0]              header_timestamp;
    reg [15:0]              header_tag;
    reg [NUM_UNITS-1:0]     header_unit_en;
    reg [2*NUM_UNITS-1:0]   header_instr_sel;

    wire header_clk;

    salu_clock_gate u_header_gate (
        .clk         (core_clk),
        .enable      (hdr_valid | ~core_reset_n),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            header_valid <= 1'b0;
        end else begin
            header_valid <= hdr_valid;
        end
    end

    always @(posedge header_clk) begin
        header_replay    <= hdr_replay;
        header_field     <= hdr_field;
        header_timestamp <= hdr_timestamp;
        header_tag       <= hdr_tag;
        header_unit_en   <= hdr_unit_en;
        header_instr_sel <= hdr_instr_sel;
    end

    // ========================================================================
    // Header pipe (cycles 1 to 4)
    // ========================================================================

    localparam BUNDLE = 1 + 32 + 16 + NUM_UNITS;

    wire [4:0]        pipe_valid;
    wire [BUNDLE-1:0] pipe_bundle [0:4];

    assign pipe_valid[0]  = header_valid;
    assign pipe_bundle[0] = {header_replay, header_timestamp, header_tag, header_unit_en};

    genvar k;
    generate
        for (k = 1; k <= 4; k = k + 1) begin : g_header_stage
            wire              stage_clk;
            reg               valid;
            reg  [BUNDLE-1:0] bundle;

            salu_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (pipe_valid[k-1] | ~core_reset_n),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge core_clk) begin
                if (!core_reset_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= pipe_valid[k-1];
                end
            end

            always @(posedge stage_clk) begin
                bundle <= pipe_bundle[k-1];
            end

            assign pipe_valid[k]  = valid;
            assign pipe_bundle[k] = bundle;
        end
    endgenerate

    wire                 lookup_valid = pipe_valid[3];
    wire                 lookup_replay;
    wire [31:0]          lookup_timestamp;
    wire [15:0]          lookup_tag;
    wire [NUM_UNITS-1:0] lookup_enable;

    wire                 decide_valid = pipe_valid[4];
    wire                 decide_replay;
    wire [31:0]          decide_timestamp;
    wire [15:0]          decide_tag;
    wire [NUM_UNITS-1:0] decide_enable;

    assign {lookup_replay, lookup_timestamp, lookup_tag, lookup_enable} = pipe_bundle[3];
    assign {decide_replay, decide_timestamp, decide_tag, decide_enable} = pipe_bundle[4];

    // ========================================================================
    // Deferred-key table and decision (cycles 3 and 4)
    // ========================================================================

    wire [10*NUM_UNITS-1:0] unit_hz_index;
    wire [4*NUM_UNITS-1:0]  unit_hz_match;
    wire [NUM_UNITS-1:0]    unit_bist_busy;
    wire [NUM_UNITS-1:0]    blocked;
    wire                    stall;
    wire [4:0]              free_entries;
    wire [NUM_UNITS-1:0]    unit_has_entry;
    wire [15:0]             order_errors;
    wire [15:0]             age_errors;
    wire                    order_errors_clear;
    wire                    age_errors_clear;
    wire                    hold;
    wire [14:0]             max_age;

    salu_decision #(
        .NUM_UNITS (NUM_UNITS)
    ) u_decision (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .lookup_valid       (lookup_valid),
        .lookup_replay      (lookup_replay),
        .lookup_timestamp   (lookup_timestamp),
        .lookup_tag         (lookup_tag),
        .lookup_enable      (lookup_enable),
        .lookup_index       (unit_hz_index),
        .decide_valid       (decide_valid),
        .decide_replay      (decide_replay),
        .decide_timestamp   (decide_timestamp),
        .decide_tag         (decide_tag),
        .decide_enable      (decide_enable),
        .decide_match       (unit_hz_match),
        .bist_busy          (unit_bist_busy),
        .blocked            (blocked),
        .stall              (stall),
        .hold               (hold),
        .max_age            (max_age),
        .order_errors_clear (order_errors_clear),
        .age_errors_clear   (age_errors_clear),
        .free_entries       (free_entries),
        .unit_has_entry     (unit_has_entry),
        .order_errors       (order_errors),
        .age_errors         (age_errors)
    );

    // ========================================================================
    // Decision and commit registers (end of cycle 4)
    // ========================================================================

    reg [NUM_UNITS-1:0] cm_valid;
    reg [NUM_UNITS-1:0] cm_commit;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            dec_valid     <= 1'b0;
            dec_recirc    <= 1'b0;
            dec_unit_mask <= {NUM_UNITS{1'b0}};
            dec_stall     <= 1'b1;
            cm_valid      <= {NUM_UNITS{1'b0}};
        end else begin
            dec_valid     <= decide_valid;
            dec_recirc    <= |blocked;
            dec_unit_mask <= blocked;
            dec_stall     <= stall;
            cm_valid      <= decide_enable & {NUM_UNITS{decide_valid}};
        end
    end

    always @(posedge core_clk) begin
        cm_commit <= ~blocked;
    end

    // dec_tag doubles as the tag of cycle 5
    wire decision_clk;

    salu_clock_gate u_decision_gate (
        .clk         (core_clk),
        .enable      (decide_valid | ~core_reset_n),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    reg [15:0] dec_tag_q;

    always @(posedge decision_clk) begin
        dec_tag_q <= decide_tag;
    end

    assign dec_tag = dec_tag_q;

    // ========================================================================
    // Tag pipe (cycles 6 and 7)
    // ========================================================================

    reg        stage6_valid;
    reg        stage7_valid;
    reg [15:0] stage6_tag;
    reg [15:0] stage7_tag;

    wire stage6_clk;
    wire stage7_clk;

    salu_clock_gate u_stage6_gate (
        .clk         (core_clk),
        .enable      (dec_valid | ~core_reset_n),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    salu_clock_gate u_stage7_gate (
        .clk         (core_clk),
        .enable      (stage6_valid | ~core_reset_n),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
    );

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            stage6_valid <= 1'b0;
            stage7_valid <= 1'b0;
        end else begin
            stage6_valid <= dec_valid;
            stage7_valid <= stage6_valid;
        end
    end

    always @(posedge stage6_clk) begin
        stage6_tag <= dec_tag_q;
    end

    always @(posedge stage7_clk) begin
        stage7_tag <= stage6_tag;
    end

    // ========================================================================
    // Result register (end of cycle 7)
    // ========================================================================

    wire [NUM_UNITS-1:0]    unit_res_valid;
    wire [64*NUM_UNITS-1:0] unit_res_data;

    wire result_clk;

    salu_clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (stage7_valid | ~core_reset_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            res_valid      <= 1'b0;
            res_unit_valid <= {NUM_UNITS{1'b0}};
        end else begin
            res_valid      <= stage7_valid;
            res_unit_valid <= unit_res_valid;
        end
    end

    reg [15:0] res_tag_q;

    always @(posedge result_clk) begin
        res_tag_q <= stage7_tag;
    end

    assign res_tag = res_tag_q;

    // ========================================================================
    // Stage idle
    // ========================================================================

    reg [4:0]           quiet_cycles;
    reg [NUM_UNITS-1:0] ctl_idle;

    // The count restarts from the header on the pins, so the stage stops
    // being idle at the edge that samples it and a BIST start cannot be
    // accepted after the header's decision has passed.
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            quiet_cycles <= 5'd16;
        end else if (hdr_valid) begin
            quiet_cycles <= 5'd0;
        end else if (!quiet_cycles[4]) begin
            quiet_cycles <= quiet_cycles + 5'd1;
        end
    end

    wire stage_idle = hold & quiet_cycles[4];

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            ctl_idle <= {NUM_UNITS{1'b0}};
        end else begin
            ctl_idle <= ~unit_has_entry & {NUM_UNITS{stage_idle}};
        end
    end

    // ========================================================================
    // Configuration ring
    // ========================================================================

    wire [7:0]  chain_data  [0:NUM_UNITS];
    wire        chain_valid [0:NUM_UNITS];

    wire        reg_request;
    wire        reg_write;
    wire [7:0]  reg_address;
    wire [31:0] reg_write_data;
    wire        reg_refuse;
    wire [31:0] reg_read_data;

    salu_ring_node u_ring_node (
        .node_address   (8'd0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (chain_data[0]),
        .ring_out_valid (chain_valid[0]),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_refuse     (reg_refuse),
        .reg_read_data  (reg_read_data)
    );

    wire [44*NUM_UNITS-1:0] select_words;

    salu_config #(
        .NUM_UNITS (NUM_UNITS)
    ) u_config (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_refuse         (reg_refuse),
        .reg_read_data      (reg_read_data),
        .free_entries       (free_entries),
        .stage_idle         (stage_idle),
        .bist_busy          (unit_bist_busy),
        .order_errors       (order_errors),
        .age_errors         (age_errors),
        .hold               (hold),
        .max_age            (max_age),
        .select_words       (select_words),
        .order_errors_clear (order_errors_clear),
        .age_errors_clear   (age_errors_clear)
    );

    // ring output register
    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= chain_valid[NUM_UNITS];
        end
    end

    always @(posedge ring_clk) begin
        ring_out_data <= chain_data[NUM_UNITS];
    end

    // ========================================================================
    // Units
    // ========================================================================

    genvar u;
    generate
        for (u = 0; u < NUM_UNITS; u = u + 1) begin : g_unit
            localparam integer NODE = u + 1;
            localparam [3:0]   NODE_ADDRESS = NODE[3:0];

            wire        xb_valid;
            wire [31:0] xb_index;
            wire [31:0] xb_opa;
            wire [31:0] xb_opb;
            wire [1:0]  xb_instr_sel;

            salu_crossbar u_crossbar (
                .clk          (core_clk),
                .rst_n        (core_reset_n),
                .scan_en      (scan_en),
                .header_valid (header_valid),
                .unit_enable  (header_unit_en[u]),
                .instr_sel    (header_instr_sel[2*u +: 2]),
                .field        (header_field),
                .timestamp    (header_timestamp),
                .select_words (select_words[44*u +: 44]),
                .xb_valid     (xb_valid),
                .xb_index     (xb_index),
                .xb_opa       (xb_opa),
                .xb_opb       (xb_opb),
                .xb_instr_sel (xb_instr_sel)
            );

            salu_unit u_unit (
                .ring_address   (NODE_ADDRESS),
                .core_clk       (core_clk),
                .ring_clk       (ring_clk),
                .core_rst_n     (core_reset_n),
                .ring_rst_n     (ring_reset_n),
                .scan_en        (scan_en),
                .test_mode      (test_mode),
                .scan_in        (scan_in[4*u +: 4]),
                .scan_out       (scan_out[4*u +: 4]),
                .xb_valid       (xb_valid),
                .xb_index       (xb_index),
                .xb_opa         (xb_opa),
                .xb_opb         (xb_opb),
                .xb_instr_sel   (xb_instr_sel),
                .hz_index       (unit_hz_index[10*u +: 10]),
                .hz_match       (unit_hz_match[4*u +: 4]),
                .cm_valid       (cm_valid[u]),
                .cm_commit      (cm_commit[u]),
                .res_valid      (unit_res_valid[u]),
                .res_data       (unit_res_data[64*u +: 64]),
                .ctl_idle       (ctl_idle[u]),
                .ctl_bist_busy  (unit_bist_busy[u]),
                .ring_in_data   (chain_data[u]),
                .ring_in_valid  (chain_valid[u]),
                .ring_out_data  (chain_data[u+1]),
                .ring_out_valid (chain_valid[u+1])
            );

            // A lane loads while it or the unit holds a result, so a lane that
            // is not valid always reads zero without a reset on its data. It
            // loads zero while the top is in reset, since the unit still holds
            // its last result for one more edge.
            reg        lane_loaded;
            reg [63:0] lane_data;
            wire       lane_clk;

            salu_clock_gate u_lane_gate (
                .clk         (core_clk),
                .enable      (unit_res_valid[u] | lane_loaded | ~core_reset_n),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            always @(posedge core_clk) begin
                lane_loaded <= unit_res_valid[u] | ~unit_reset_n;
            end

            always @(posedge lane_clk) begin
                lane_data <= unit_res_data[64*u +: 64] & {64{core_reset_n}};
            end

            assign res_data[64*u +: 64] = lane_data;
        end
    endgenerate

    // top chains are stitched in the layout
    assign scan_out[4*NUM_UNITS +: 4] = 4'd0;

endmodule
