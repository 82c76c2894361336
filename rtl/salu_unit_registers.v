// ============================================================================
// salu_unit_registers.v  --  unit configuration and status registers
// ============================================================================

module salu_unit_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ctl_idle,
    input  wire        reg_request,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [16:0] reg_write_data,
    output wire        reg_refuse,
    output wire [31:0] reg_read_data,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire [7:0]  bist_fail_mask,
    output wire        bist_start,
    output wire        fold_mode,
    output wire [67:0] instruction_words
);

    localparam [7:0] ADDRESS_FOLD  = 8'h00;
    localparam [7:0] ADDRESS_BIST  = 8'h01;
    localparam [7:0] ADDRESS_INSTR = 8'h08;

    // idle capture
    reg idle_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            idle_q <= 1'b0;
        end else begin
            idle_q <= ctl_idle;
        end
    end

    // ========================================================================
    // Decode
    // ========================================================================

    wire select_fold  = (reg_address == ADDRESS_FOLD);
    wire select_bist  = (reg_address == ADDRESS_BIST);
    wire select_instr = (reg_address[7:2] == ADDRESS_INSTR[7:2]);
    wire known        = select_fold | select_bist | select_instr;
    wire start_bit    = reg_write_data[0];

    wire refuse_fold  = reg_write & select_fold & ~idle_q;
    wire refuse_bist  = reg_write & select_bist & start_bit & (~idle_q | bist_busy);

    assign reg_refuse = ~known | refuse_fold | refuse_bist;

    wire accept       = reg_request & ~reg_refuse;
    wire write_fold   = accept & reg_write & select_fold;
    wire write_instr  = accept & reg_write & select_instr;

    assign bist_start = accept & reg_write & select_bist & start_bit;

    // ========================================================================
    // Configuration registers
    // ========================================================================

    wire gated_clk;

    salu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_fold | write_instr | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    reg        fold_q;
    reg [16:0] instruction [0:3];

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            fold_q <= 1'b0;
        end else if (write_fold) begin
            fold_q <= reg_write_data[0];
        end
    end

    genvar word;

    generate
        for (word = 0; word < 4; word = word + 1) begin : g_instruction
            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    instruction[word] <= 17'd0;
                end else if (write_instr && reg_address[1:0] == word) begin
                    instruction[word] <= reg_write_data[16:0];
                end
            end

            assign instruction_words[17*word +: 17] = instruction[word];
        end
    endgenerate

    // ========================================================================
    // Read back
    // ========================================================================

    reg [2:0] lowest_fail;

    always @(*) begin
        casez (bist_fail_mask)
            8'b???????1: lowest_fail = 3'd0;
            8'b??????10: lowest_fail = 3'd1;
            8'b?????100: lowest_fail = 3'd2;
            8'b????1000: lowest_fail = 3'd3;
            8'b???10000: lowest_fail = 3'd4;
            8'b??100000: lowest_fail = 3'd5;
            8'b?1000000: lowest_fail = 3'd6;
            8'b10000000: lowest_fail = 3'd7;
            default:     lowest_fail = 3'd0;
        endcase
    end

    wire [31:0] bist_status = {26'd0, lowest_fail, |bist_fail_mask, bist_done, bist_busy};

    reg [31:0] read_data;

    always @(*) begin
        if (select_fold) begin
            read_data = {31'd0, fold_q};
        end else if (select_bist) begin
            read_data = bist_status;
        end else if (select_instr) begin
            read_data = {15'd0, instruction[reg_address[1:0]]};
        end else begin
            read_data = 32'd0;
        end
    end

    assign reg_read_data = read_data;
    assign fold_mode     = fold_q;

endmodule
