// ============================================================================
// salu_config.v  --  core-side registers of the top's ring node
// ============================================================================

module salu_config #(
    parameter NUM_UNITS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    reg_request,
    input  wire                    reg_write,
    input  wire [7:0]              reg_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]             reg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                    reg_refuse,
    output reg  [31:0]             reg_read_data,
    input  wire [4:0]              free_entries,
    input  wire                    stage_idle,
    input  wire [NUM_UNITS-1:0]    bist_busy,
    input  wire [15:0]             order_errors,
    input  wire [15:0]             age_errors,
    output wire                    hold,
    output wire [14:0]             max_age,
    output wire [44*NUM_UNITS-1:0] select_words,
    output wire                    order_errors_clear,
    output wire                    age_errors_clear
);

    localparam WORDS = 4 * NUM_UNITS;

    localparam [7:0] ADDRESS_CTRL         = 8'h00;
    localparam [7:0] ADDRESS_STATUS       = 8'h01;
    localparam [7:0] ADDRESS_MAX_AGE      = 8'h02;
    localparam [7:0] ADDRESS_ORDER_ERRORS = 8'h03;
    localparam [7:0] ADDRESS_AGE_ERRORS   = 8'h04;

    // address decode
    wire hit_ctrl         = (reg_address == ADDRESS_CTRL);
    wire hit_status       = (reg_address == ADDRESS_STATUS);
    wire hit_max_age      = (reg_address == ADDRESS_MAX_AGE);
    wire hit_order_errors = (reg_address == ADDRESS_ORDER_ERRORS);
    wire hit_age_errors   = (reg_address == ADDRESS_AGE_ERRORS);
    wire hit_xsel_region  = (reg_address[7:5] == 3'b001);

    wire [WORDS-1:0] hit_xsel;

    genvar w;
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : g_decode
            localparam integer WORD = w;
            assign hit_xsel[w] = hit_xsel_region & (reg_address[4:0] == WORD[4:0]);
        end
    endgenerate

    wire known = hit_ctrl | hit_status | hit_max_age | hit_order_errors | hit_age_errors | (|hit_xsel);

    assign reg_refuse = ~known | (reg_write & hit_status);

    // write strobes
    wire write_access = reg_request & reg_write;

    assign order_errors_clear = write_access & hit_order_errors;
    assign age_errors_clear   = write_access & hit_age_errors;

    // CTRL
    reg hold_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_q <= 1'b1;
        end else if (write_access && hit_ctrl) begin
            hold_q <= reg_write_data[0];
        end
    end

    assign hold = hold_q;

    // MAX_AGE
    wire max_age_clk;

    salu_clock_gate u_max_age_gate (
        .clk         (clk),
        .enable      ((write_access & hit_max_age) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (max_age_clk)
    );

    reg [14:0] max_age_q;

    always @(posedge max_age_clk) begin
        if (!rst_n) begin
            max_age_q <= 15'h7FFF;
        end else begin
            max_age_q <= reg_write_data[14:0];
        end
    end

    assign max_age = max_age_q;

    // XSEL words, one clock gate each
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : g_xsel
            wire       word_clk;
            reg [10:0] word;

            salu_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write_access & hit_xsel[w]) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                if (!rst_n) begin
                    word <= 11'd0;
                end else begin
                    word <= reg_write_data[10:0];
                end
            end

            assign select_words[11*w +: 11] = word;
        end
    endgenerate

    // read multiplexer
    reg [10:0] xsel_read;

    integer i;

    always @(*) begin
        xsel_read = 11'd0;
        for (i = 0; i < WORDS; i = i + 1) begin
            xsel_read = xsel_read | (select_words[11*i +: 11] & {11{hit_xsel[i]}});
        end
    end

    wire [31:0] status = {{(26-NUM_UNITS){1'b0}}, bist_busy, stage_idle, free_entries};

    always @(*) begin
        case (reg_address)
            ADDRESS_CTRL:         reg_read_data = {31'd0, hold_q};
            ADDRESS_STATUS:       reg_read_data = status;
            ADDRESS_MAX_AGE:      reg_read_data = {17'd0, max_age_q};
            ADDRESS_ORDER_ERRORS: reg_read_data = {16'd0, order_errors};
            ADDRESS_AGE_ERRORS:   reg_read_data = {16'd0, age_errors};
            default:              reg_read_data = {21'd0, xsel_read};
        endcase
    end

endmodule
