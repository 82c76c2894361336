// ============================================================================
// salu_unit_lane.v  --  32-bit update lane, two stages
// ============================================================================

module salu_unit_lane (
    input  wire        clk,
    input  wire [31:0] old_value,
    input  wire [31:0] operand,
    input  wire [2:0]  op,
    input  wire [3:0]  shift,
    output wire [31:0] new_value
);

    localparam [2:0] OP_KEEP  = 3'd0;
    localparam [2:0] OP_ADD   = 3'd1;
    localparam [2:0] OP_MIN   = 3'd2;
    localparam [2:0] OP_MAX   = 3'd3;
    localparam [2:0] OP_SET   = 3'd4;
    localparam [2:0] OP_SCALE = 3'd5;
    localparam [2:0] OP_SUB   = 3'd6;

    // ========================================================================
    // Stage 1
    // ========================================================================

    wire [31:0] sum        = old_value + operand;
    wire [31:0] difference = old_value - operand;
    wire        old_below  = old_value < operand;

    reg [31:0] simple_value;

    always @(*) begin
        case (op)
            OP_KEEP: simple_value = old_value;
            OP_ADD:  simple_value = sum;
            OP_MIN:  simple_value = old_below ? old_value : operand;
            OP_MAX:  simple_value = old_below ? operand : old_value;
            OP_SET:  simple_value = operand;
            OP_SUB:  simple_value = difference;
            default: simple_value = 32'd0;
        endcase
    end

    // The 16x16 scaling product is split on the operand's bytes, so each
    // stage carries one partial multiply or the final sum.
    wire [23:0] product_low  = old_value[15:0] * operand[7:0];
    wire [23:0] product_high = old_value[15:0] * operand[15:8];

    reg [31:0] simple_q;
    reg [23:0] product_low_q;
    reg [23:0] product_high_q;
    reg        scale_q;
    reg [3:0]  shift_q;

    always @(posedge clk) begin
        simple_q       <= simple_value;
        product_low_q  <= product_low;
        product_high_q <= product_high;
        scale_q        <= (op == OP_SCALE);
        shift_q        <= shift;
    end

    // ========================================================================
    // Stage 2
    // ========================================================================

    wire [23:0] product_upper = product_high_q + {8'd0, product_low_q[23:8]};
    wire [31:0] product       = {product_upper, product_low_q[7:0]};
    wire [31:0] scaled        = product >> shift_q;

    assign new_value = scale_q ? scaled : simple_q;

endmodule
