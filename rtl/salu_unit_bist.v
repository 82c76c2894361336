// ============================================================================
// salu_unit_bist.v  --  March C- controller for the eight banks
// ============================================================================

module salu_unit_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [511:0] bank_read_data,
    output wire         busy,
    output wire         test_select,
    output wire         read_enable,
    output wire [6:0]   read_row,
    output wire         write_enable,
    output wire [6:0]   write_row,
    output wire         write_value,
    output wire         done,
    output wire [7:0]   fail_mask
);

    // Elements in order: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
    // up(r0). Each write trails its read by one cycle, and one idle cycle
    // between elements keeps a read off the row written at the same edge.
    localparam [2:0] LAST_ELEMENT = 3'd5;

    // Busy stays high for ten cycles after the last read, which covers the
    // read check and keeps packets that read a bank during BIST uncommitted.
    localparam [3:0] TAIL_CYCLES  = 4'd10;

    reg       busy_q;
    reg       active;
    reg       element_gap;
    reg [2:0] element;
    reg [6:0] row;
    reg       descending;
    reg [3:0] tail_count;
    reg       done_q;

    // ========================================================================
    // Clock gate
    // ========================================================================

    wire gated_clk;

    salu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy_q | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Sequence
    // ========================================================================

    wire step_cycle      = active & ~element_gap;
    wire last_step       = (row == (descending ? 7'd0 : 7'd127));
    wire element_read    = (element != 3'd0);
    wire element_write   = (element != LAST_ELEMENT);
    wire read_value      = (element == 3'd2) | (element == 3'd4);
    wire next_value      = (element == 3'd1) | (element == 3'd3);
    wire next_descending = (element == 3'd2) | (element == 3'd3);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            busy_q      <= 1'b0;
            active      <= 1'b0;
            element_gap <= 1'b0;
            element     <= 3'd0;
            row         <= 7'd0;
            descending  <= 1'b0;
            tail_count  <= 4'd0;
            done_q      <= 1'b0;
        end else if (start) begin
            busy_q      <= 1'b1;
            active      <= 1'b1;
            element_gap <= 1'b0;
            element     <= 3'd0;
            row         <= 7'd0;
            descending  <= 1'b0;
            done_q      <= 1'b0;
        end else if (element_gap) begin
            element_gap <= 1'b0;
        end else if (active) begin
            if (last_step && element == LAST_ELEMENT) begin
                active     <= 1'b0;
                tail_count <= TAIL_CYCLES;
            end else if (last_step) begin
                element     <= element + 3'd1;
                element_gap <= 1'b1;
                descending  <= next_descending;
                row         <= next_descending ? 7'd127 : 7'd0;
            end else if (descending) begin
                row <= row - 7'd1;
            end else begin
                row <= row + 7'd1;
            end
        end else if (busy_q) begin
            tail_count <= tail_count - 4'd1;
            if (tail_count == 4'd1) begin
                busy_q <= 1'b0;
                done_q <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Write port, one cycle behind the read
    // ========================================================================

    reg       write_pending;
    reg [6:0] write_row_q;
    reg       write_value_q;

    always @(posedge gated_clk) begin
        if (!rst_n || start) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= step_cycle & element_write;
        end
    end

    always @(posedge gated_clk) begin
        if (step_cycle) begin
            write_row_q   <= row;
            write_value_q <= next_value;
        end
    end

    // ========================================================================
    // Read check
    // ========================================================================

    reg       check_pending;
    reg       check_value;
    reg [7:0] bank_fail;
    reg [7:0] fail_mask_q;

    always @(posedge gated_clk) begin
        if (!rst_n || start) begin
            check_pending <= 1'b0;
            check_value   <= 1'b0;
        end else begin
            check_pending <= step_cycle & element_read;
            check_value   <= read_value;
        end
    end

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_check
            always @(posedge gated_clk) begin
                if (!rst_n || start) begin
                    bank_fail[bank] <= 1'b0;
                end else begin
                    bank_fail[bank] <= check_pending & (|(bank_read_data[64*bank +: 64] ^ {64{check_value}}));
                end
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (!rst_n || start) begin
            fail_mask_q <= 8'd0;
        end else begin
            fail_mask_q <= fail_mask_q | bank_fail;
        end
    end

    // outputs
    assign busy         = busy_q;
    assign test_select  = active;
    assign read_enable  = step_cycle & element_read;
    assign read_row     = row;
    assign write_enable = write_pending;
    assign write_row    = write_row_q;
    assign write_value  = write_value_q;
    assign done         = done_q;
    assign fail_mask    = fail_mask_q;

endmodule
