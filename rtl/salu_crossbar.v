// ============================================================================
// salu_crossbar.v  --  operand selection and crossbar register, one unit
// ============================================================================

module salu_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         header_valid,
    input  wire         unit_enable,
    input  wire [1:0]   instr_sel,
    input  wire [255:0] field,
    input  wire [31:0]  timestamp,
    input  wire [43:0]  select_words,
    output wire         xb_valid,
    output wire [31:0]  xb_index,
    output wire [31:0]  xb_opa,
    output wire [31:0]  xb_opb,
    output wire [1:0]   xb_instr_sel
);

    // source codes 0-7 field, 8 timestamp, 9 constant 1, 10-15 constant 0
    function [31:0] source_value;
        input [3:0]   code;
        input [255:0] fields;
        input [31:0]  stamp;
        begin
            if (!code[3]) begin
                source_value = fields[{code[2:0], 5'd0} +: 32];
            end else if (code == 4'd8) begin
                source_value = stamp;
            end else begin
                source_value = {31'd0, code == 4'd9};
            end
        end
    endfunction

    // select word lookup
    reg [10:0] select_word;

    always @(*) begin
        case (instr_sel)
            2'd0:    select_word = select_words[10:0];
            2'd1:    select_word = select_words[21:11];
            2'd2:    select_word = select_words[32:22];
            default: select_word = select_words[43:33];
        endcase
    end

    // operand multiplexers
    wire [31:0] index_value = field[{select_word[2:0], 5'd0} +: 32];
    wire [31:0] operand_a   = source_value(select_word[6:3], field, timestamp);
    wire [31:0] operand_b   = source_value(select_word[10:7], field, timestamp);

    // crossbar register
    wire load = header_valid & unit_enable;
    wire crossbar_clk;

    salu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (crossbar_clk)
    );

    reg        valid_q;
    reg [31:0] index_q;
    reg [31:0] opa_q;
    reg [31:0] opb_q;
    reg [1:0]  instr_sel_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= load;
        end
    end

    always @(posedge crossbar_clk) begin
        index_q     <= index_value;
        opa_q       <= operand_a;
        opb_q       <= operand_b;
        instr_sel_q <= instr_sel;
    end

    assign xb_valid     = valid_q;
    assign xb_index     = index_q;
    assign xb_opa       = opa_q;
    assign xb_opb       = opb_q;
    assign xb_instr_sel = instr_sel_q;

endmodule
