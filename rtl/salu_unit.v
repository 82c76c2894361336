// ============================================================================
// salu_unit.v  --  stateful unit partition
// ============================================================================

module salu_unit (
    input  wire        core_clk,
    input  wire        ring_clk,
    input  wire        core_rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        xb_valid,
    input  wire [31:0] xb_index,
    input  wire [31:0] xb_opa,
    input  wire [31:0] xb_opb,
    input  wire [1:0]  xb_instr_sel,
    output wire [9:0]  hz_index,
    output wire [3:0]  hz_match,
    input  wire        cm_valid,
    input  wire        cm_commit,
    output wire        res_valid,
    output wire [63:0] res_data,
    input  wire        ctl_idle,
    output wire        ctl_bist_busy,
    input  wire [3:0]  ring_address,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid
);

    // ========================================================================
    // Reset capture
    // ========================================================================

    reg core_reset_n;
    reg ring_reset_n;

    always @(posedge core_clk) begin
        core_reset_n <= core_rst_n;
    end

    always @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
    end

    // Chains are stitched after placement.
    assign scan_out = 4'd0;

    // ========================================================================
    // Ring node and registers
    // ========================================================================

    wire        reg_request;
    wire        reg_write;
    wire [7:0]  reg_address;
    wire [31:0] reg_write_data;
    wire        reg_refuse;
    wire [31:0] reg_read_data;

    // The node's address is tied at the top, so every copy is one layout.
    salu_ring_node u_ring_node (
        .node_address   ({4'd0, ring_address}),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_refuse     (reg_refuse),
        .reg_read_data  (reg_read_data)
    );

    wire        bist_busy;
    wire        bist_done;
    wire [7:0]  bist_fail_mask;
    wire        bist_start;
    wire        fold_mode;
    wire [67:0] instruction_words;

    salu_unit_registers u_registers (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .ctl_idle          (ctl_idle),
        .reg_request       (reg_request),
        .reg_write         (reg_write),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data[16:0]),
        .reg_refuse        (reg_refuse),
        .reg_read_data     (reg_read_data),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_fail_mask    (bist_fail_mask),
        .bist_start        (bist_start),
        .fold_mode         (fold_mode),
        .instruction_words (instruction_words)
    );

    // ========================================================================
    // Read-modify-write pipe
    // ========================================================================

    wire        pipe_read_enable;
    wire [9:0]  pipe_read_index;
    wire [2:0]  pipe_read_select;
    wire [63:0] pipe_read_data;
    wire        pipe_write_enable;
    wire [9:0]  pipe_write_index;
    wire [63:0] pipe_write_data;

    salu_unit_pipe u_pipe (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .xb_valid          (xb_valid),
        .xb_index          (xb_index),
        .xb_opa            (xb_opa),
        .xb_opb            (xb_opb),
        .xb_instr_sel      (xb_instr_sel),
        .fold_mode         (fold_mode),
        .instruction_words (instruction_words),
        .hz_index          (hz_index),
        .hz_match          (hz_match),
        .cm_valid          (cm_valid),
        .cm_commit         (cm_commit),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .read_enable       (pipe_read_enable),
        .read_index        (pipe_read_index),
        .read_select       (pipe_read_select),
        .read_data         (pipe_read_data),
        .write_enable      (pipe_write_enable),
        .write_index       (pipe_write_index),
        .write_data        (pipe_write_data)
    );

    // ========================================================================
    // BIST and banks
    // ========================================================================

    wire         test_select;
    wire         test_read_enable;
    wire [6:0]   test_read_row;
    wire         test_write_enable;
    wire [6:0]   test_write_row;
    wire         test_write_value;
    wire [511:0] bank_read_data;

    salu_unit_bist u_bist (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .start          (bist_start),
        .bank_read_data (bank_read_data),
        .busy           (bist_busy),
        .test_select    (test_select),
        .read_enable    (test_read_enable),
        .read_row       (test_read_row),
        .write_enable   (test_write_enable),
        .write_row      (test_write_row),
        .write_value    (test_write_value),
        .done           (bist_done),
        .fail_mask      (bist_fail_mask)
    );

    salu_unit_banks u_banks (
        .clk               (core_clk),
        .test_select       (test_select),
        .pipe_read_enable  (pipe_read_enable),
        .pipe_read_index   (pipe_read_index),
        .pipe_write_enable (pipe_write_enable),
        .pipe_write_index  (pipe_write_index),
        .pipe_write_data   (pipe_write_data),
        .test_read_enable  (test_read_enable),
        .test_read_row     (test_read_row),
        .test_write_enable (test_write_enable),
        .test_write_row    (test_write_row),
        .test_write_value  (test_write_value),
        .read_select       (pipe_read_select),
        .read_data         (pipe_read_data),
        .bank_read_data    (bank_read_data)
    );

    assign ctl_bist_busy = bist_busy;

    // inputs and data bits left unread
    wire unused_inputs = &{1'b0, scan_in, test_mode, reg_write_data[31:17]};

endmodule
