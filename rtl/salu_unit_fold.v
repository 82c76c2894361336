// ============================================================================
// salu_unit_fold.v  --  index fold to ten bits
// ============================================================================

module salu_unit_fold (
    input  wire        fold_mode,
    input  wire [31:0] index,
    output wire [9:0]  folded
);

    wire [9:0] xor_fold = index[9:0] ^ index[19:10] ^ index[29:20] ^ {8'd0, index[31:30]};

    assign folded = fold_mode ? xor_fold : index[9:0];

endmodule
