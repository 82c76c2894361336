// ============================================================================
// salu_decision_entry.v  --  one entry of the deferred-key table
// ============================================================================

module salu_decision_entry #(
    parameter NUM_UNITS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    lookup_replay,
    input  wire [31:0]             lookup_timestamp,
    input  wire [15:0]             lookup_tag,
    input  wire [10*NUM_UNITS-1:0] lookup_index,
    output wire                    own,
    output wire                    stamp_before,
    output wire                    stamp_level,
    output wire [NUM_UNITS-1:0]    key_hit,
    input  wire                    write,
    input  wire [31:0]             write_timestamp,
    input  wire [15:0]             write_tag,
    input  wire [10*NUM_UNITS-1:0] write_index,
    input  wire                    mask_load,
    input  wire [NUM_UNITS-1:0]    mask_value,
    input  wire                    allocate,
    input  wire                    release_entry,
    input  wire                    decided,
    input  wire [14:0]             max_age,
    output wire                    valid,
    output wire [NUM_UNITS-1:0]    mask,
    output wire                    expire
);

    reg                    valid_q;
    reg [31:0]             timestamp_q;
    reg [15:0]             tag_q;
    reg [10*NUM_UNITS-1:0] index_q;
    reg [NUM_UNITS-1:0]    mask_q;
    reg [14:0]             age_q;

    // ========================================================================
    // Lookup compares (cycle 3)
    // ========================================================================

    // Stamps exactly 2^31 apart are level, like equal ones, so level is the
    // equality of the low 31 bits and before needs only bit 31 of the
    // distance, the borrow of the low bits folded into the top bit.
    // The borrow is built as a tree over 4-bit groups, because a plain
    // compare is mapped as a 31-stage carry chain that misses the cycle.
    function less_than_31;
        input [30:0] left;
        input [30:0] right;
        reg   [31:0] wide_left;
        reg   [31:0] wide_right;
        reg   [7:0]  group_less;
        reg   [7:0]  group_equal;
        reg   [3:0]  pair_less;
        reg   [3:0]  pair_equal;
        reg   [1:0]  quad_less;
        reg          quad_equal;
        integer      g;
        begin
            wide_left  = {1'b0, left};
            wide_right = {1'b0, right};
            for (g = 0; g < 8; g = g + 1) begin
                group_less[g]  = wide_left[4 * g +: 4] < wide_right[4 * g +: 4];
                group_equal[g] = wide_left[4 * g +: 4] == wide_right[4 * g +: 4];
            end
            for (g = 0; g < 4; g = g + 1) begin
                pair_less[g]  = group_less[2 * g + 1] | (group_equal[2 * g + 1] & group_less[2 * g]);
                pair_equal[g] = group_equal[2 * g + 1] & group_equal[2 * g];
            end
            for (g = 0; g < 2; g = g + 1) begin
                quad_less[g] = pair_less[2 * g + 1] | (pair_equal[2 * g + 1] & pair_less[2 * g]);
            end
            quad_equal   = pair_equal[3] & pair_equal[2];
            less_than_31 = quad_less[1] | (quad_equal & quad_less[0]);
        end
    endfunction

    wire distance_sign = lookup_timestamp[31] ^ timestamp_q[31] ^ less_than_31(lookup_timestamp[30:0], timestamp_q[30:0]);

    assign stamp_level  = (lookup_timestamp[30:0] == timestamp_q[30:0]);
    assign stamp_before = ~distance_sign & ~stamp_level;

    assign own = valid_q & lookup_replay & (lookup_timestamp == timestamp_q) & (lookup_tag == tag_q);

    genvar u;
    generate
        for (u = 0; u < NUM_UNITS; u = u + 1) begin : g_key
            assign key_hit[u] = valid_q & mask_q[u] & (lookup_index[10*u +: 10] == index_q[10*u +: 10]);
        end
    endgenerate

    // ========================================================================
    // Age
    // ========================================================================

    // The replay's own lookup restarts the age and wins over an age-out at
    // the same edge. The entry of the packet being decided is never aged out
    // under its decision. The compare with MAX_AGE is registered, so an entry
    // is freed at an age of MAX_AGE + 2, inside the specification's window.
    wire restart = own;
    reg  aged_q;

    assign expire = valid_q & aged_q & ~restart & ~decided;

    wire age_clk;

    salu_clock_gate u_age_gate (
        .clk         (clk),
        .enable      (valid_q | write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (age_clk)
    );

    always @(posedge age_clk) begin
        if (write || restart) begin
            age_q  <= 15'd0;
            aged_q <= 1'b0;
        end else begin
            age_q  <= age_q + 15'd1;
            aged_q <= (age_q >= max_age);
        end
    end

    // ========================================================================
    // Contents
    // ========================================================================

    // A free entry is written whenever it is the next choice, so the write
    // does not wait for the decision. Only valid and the mask follow it.
    wire data_clk;

    salu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        timestamp_q <= write_timestamp;
        tag_q       <= write_tag;
        index_q     <= write_index;
    end

    always @(posedge clk) begin
        if (mask_load) begin
            mask_q <= mask_value;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else if (allocate) begin
            valid_q <= 1'b1;
        end else if (release_entry || expire) begin
            valid_q <= 1'b0;
        end
    end

    assign valid = valid_q;
    assign mask  = mask_q;

endmodule
