// ============================================================================
// salu_unit_pipe.v  --  read-modify-write pipe with hazard slots
// ============================================================================

module salu_unit_pipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        xb_valid,
    input  wire [31:0] xb_index,
    input  wire [31:0] xb_opa,
    input  wire [31:0] xb_opb,
    input  wire [1:0]  xb_instr_sel,
    input  wire        fold_mode,
    input  wire [67:0] instruction_words,
    output wire [9:0]  hz_index,
    output wire [3:0]  hz_match,
    input  wire        cm_valid,
    input  wire        cm_commit,
    output wire        res_valid,
    output wire [63:0] res_data,
    output wire        read_enable,
    output wire [9:0]  read_index,
    output wire [2:0]  read_select,
    input  wire [63:0] read_data,
    output wire        write_enable,
    output wire [9:0]  write_index,
    output wire [63:0] write_data
);

    localparam [1:0] COND_ALWAYS  = 2'd0;
    localparam [1:0] COND_GREATER = 2'd1;
    localparam [1:0] COND_LESS    = 2'd2;

    // ========================================================================
    // Stage valids, ungated
    // ========================================================================

    reg stage2_valid;
    reg stage3_valid;
    reg stage4_valid;
    reg stage5_valid;
    reg stage6_valid;
    reg stage7_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage6_valid <= 1'b0;
            stage7_valid <= 1'b0;
        end else begin
            stage2_valid <= xb_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
            stage6_valid <= stage5_valid;
            stage7_valid <= stage6_valid;
        end
    end

    // ========================================================================
    // Clock gates, forced on in reset
    // ========================================================================

    wire stage3_clk;
    wire stage4_clk;
    wire stage5_clk;
    wire stage6_clk;
    wire stage7_clk;
    wire result_clk;
    wire commit;

    reg  result_valid;

    salu_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    salu_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage3_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    salu_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (stage4_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    salu_clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (stage5_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    salu_clock_gate u_stage7_gate (
        .clk         (clk),
        .enable      (stage6_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
    );

    // The result group also opens on the cycle after a result, so that
    // res_data returns to zero.
    salu_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (commit | result_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // ========================================================================
    // Cycle 2: input register, word select, fold
    // ========================================================================

    reg [31:0] stage2_index;
    reg [31:0] stage2_opa;
    reg [31:0] stage2_opb;
    reg [1:0]  stage2_select;

    always @(posedge clk) begin
        stage2_index  <= xb_index;
        stage2_opa    <= xb_opa;
        stage2_opb    <= xb_opb;
        stage2_select <= xb_instr_sel;
    end

    wire [9:0]  stage2_folded;
    wire [16:0] stage2_instruction = instruction_words[17*stage2_select +: 17];

    salu_unit_fold u_fold (
        .fold_mode (fold_mode),
        .index     (stage2_index),
        .folded    (stage2_folded)
    );

    reg [9:0]  stage3_index;
    reg [9:0]  index_port;
    reg [31:0] stage3_opa;
    reg [31:0] stage3_opb;
    reg [16:0] stage3_instruction;

    // A second copy of the folded index drives hz_index alone, because the
    // port keeps only a small share of the cycle inside the unit.
    always @(posedge stage3_clk) begin
        if (!rst_n) begin
            stage3_index <= 10'd0;
            index_port   <= 10'd0;
        end else begin
            stage3_index <= stage2_folded;
            index_port   <= stage2_folded;
        end
    end

    always @(posedge stage3_clk) begin
        stage3_opa         <= stage2_opa;
        stage3_opb         <= stage2_opb;
        stage3_instruction <= stage2_instruction;
    end

    // ========================================================================
    // Cycle 3: bank read, hazard compare
    // ========================================================================

    reg [9:0] stage4_index;
    reg [9:0] stage5_index;
    reg [9:0] stage6_index;
    reg [9:0] stage7_index;
    reg [3:0] match_q;

    wire [3:0] match = {stage7_valid & (stage7_index == stage3_index),
                        stage6_valid & (stage6_index == stage3_index),
                        stage5_valid & (stage5_index == stage3_index),
                        stage4_valid & (stage4_index == stage3_index)};

    always @(posedge clk) begin
        if (!rst_n) begin
            match_q <= 4'd0;
        end else begin
            match_q <= match & {4{stage3_valid}};
        end
    end

    assign hz_index    = index_port;
    assign hz_match    = match_q;
    assign read_enable = stage3_valid;
    assign read_index  = stage3_index;

    reg [31:0] stage4_opa;
    reg [31:0] stage4_opb;
    reg [16:0] stage4_instruction;

    always @(posedge stage4_clk) begin
        stage4_index       <= stage3_index;
        stage4_opa         <= stage3_opa;
        stage4_opb         <= stage3_opb;
        stage4_instruction <= stage3_instruction;
    end

    // ========================================================================
    // Cycle 4: bank mux into the read-data register
    // ========================================================================

    assign read_select = stage4_index[2:0];

    reg [63:0] stage5_old;
    reg [31:0] stage5_opa;
    reg [31:0] stage5_opb;
    reg [16:0] stage5_instruction;

    always @(posedge stage5_clk) begin
        stage5_old         <= read_data;
        stage5_index       <= stage4_index;
        stage5_opa         <= stage4_opa;
        stage5_opb         <= stage4_opb;
        stage5_instruction <= stage4_instruction;
    end

    // ========================================================================
    // Cycles 5 and 6: lanes
    // ========================================================================

    wire [31:0] new_low;
    wire [31:0] new_high;

    salu_unit_lane u_lane_low (
        .clk       (stage6_clk),
        .old_value (stage5_old[31:0]),
        .operand   (stage5_opa),
        .op        (stage5_instruction[2:0]),
        .shift     (stage5_instruction[9:6]),
        .new_value (new_low)
    );

    salu_unit_lane u_lane_high (
        .clk       (stage6_clk),
        .old_value (stage5_old[63:32]),
        .operand   (stage5_opb),
        .op        (stage5_instruction[5:3]),
        .shift     (stage5_instruction[13:10]),
        .new_value (new_high)
    );

    // condition on operand A against the old low lane
    wire [1:0] condition   = stage5_instruction[15:14];
    wire       opa_equal   = (stage5_opa == stage5_old[31:0]);
    wire       opa_less    = (stage5_opa < stage5_old[31:0]);
    wire       opa_greater = ~opa_equal & ~opa_less;

    reg condition_pass;

    always @(*) begin
        case (condition)
            COND_ALWAYS:  condition_pass = 1'b1;
            COND_GREATER: condition_pass = opa_greater;
            COND_LESS:    condition_pass = opa_less;
            default:      condition_pass = opa_equal;
        endcase
    end

    reg [63:0] stage6_old;
    reg        stage6_pass;
    reg        stage6_result_new;

    always @(posedge stage6_clk) begin
        stage6_old        <= stage5_old;
        stage6_index      <= stage5_index;
        stage6_pass       <= condition_pass;
        stage6_result_new <= condition_pass & ~stage5_instruction[16];
    end

    // decision capture
    reg stage6_cm_valid;
    reg stage6_cm_commit;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage6_cm_valid  <= 1'b0;
            stage6_cm_commit <= 1'b0;
        end else begin
            stage6_cm_valid  <= cm_valid;
            stage6_cm_commit <= cm_commit;
        end
    end

    // ========================================================================
    // Cycle 6: write-back and result registers
    // ========================================================================

    assign commit = stage6_cm_valid & stage6_cm_commit;

    wire [63:0] new_pair = {new_high, new_low};
    wire [63:0] result   = stage6_result_new ? new_pair : stage6_old;

    reg        write_enable_q;
    reg [63:0] write_data_q;
    reg [63:0] result_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_enable_q <= 1'b0;
            result_valid   <= 1'b0;
        end else begin
            write_enable_q <= commit & stage6_pass;
            result_valid   <= commit;
        end
    end

    always @(posedge stage7_clk) begin
        stage7_index <= stage6_index;
    end

    always @(posedge result_clk) begin
        if (!rst_n) begin
            result_data <= 64'd0;
        end else begin
            result_data <= commit ? result : 64'd0;
        end
    end

    always @(posedge result_clk) begin
        write_data_q <= new_pair;
    end

    assign write_enable = write_enable_q;
    assign write_index  = stage7_index;
    assign write_data   = write_data_q;
    assign res_valid    = result_valid;
    assign res_data     = result_data;

endmodule
