// ============================================================================
// salu_unit_banks.v  --  eight banks, port select and read mux
// ============================================================================

module salu_unit_banks (
    input  wire         clk,
    input  wire         test_select,
    input  wire         pipe_read_enable,
    input  wire [9:0]   pipe_read_index,
    input  wire         pipe_write_enable,
    input  wire [9:0]   pipe_write_index,
    input  wire [63:0]  pipe_write_data,
    input  wire         test_read_enable,
    input  wire [6:0]   test_read_row,
    input  wire         test_write_enable,
    input  wire [6:0]   test_write_row,
    input  wire         test_write_value,
    input  wire [2:0]   read_select,
    output wire [63:0]  read_data,
    output wire [511:0] bank_read_data
);

    // port select between pipe and BIST
    wire [7:0] pipe_read_bank  = 8'd1 << pipe_read_index[2:0];
    wire [7:0] pipe_write_bank = 8'd1 << pipe_write_index[2:0];

    wire [7:0]  read_enable  = test_select ? {8{test_read_enable}} : (pipe_read_bank & {8{pipe_read_enable}});
    wire [6:0]  read_row     = test_select ? test_read_row : pipe_read_index[9:3];
    wire [7:0]  write_enable = test_select ? {8{test_write_enable}} : (pipe_write_bank & {8{pipe_write_enable}});
    wire [6:0]  write_row    = test_select ? test_write_row : pipe_write_index[9:3];
    wire [63:0] write_data   = test_select ? {64{test_write_value}} : pipe_write_data;

    // banks
    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            salu_bank u_bank (
                .clk          (clk),
                .read_enable  (read_enable[bank]),
                .read_row     (read_row),
                .read_data    (bank_read_data[64*bank +: 64]),
                .write_enable (write_enable[bank]),
                .write_row    (write_row),
                .write_data   (write_data)
            );
        end
    endgenerate

    // read mux
    reg [63:0] selected;

    always @(*) begin
        case (read_select)
            3'd0:    selected = bank_read_data[63:0];
            3'd1:    selected = bank_read_data[127:64];
            3'd2:    selected = bank_read_data[191:128];
            3'd3:    selected = bank_read_data[255:192];
            3'd4:    selected = bank_read_data[319:256];
            3'd5:    selected = bank_read_data[383:320];
            3'd6:    selected = bank_read_data[447:384];
            default: selected = bank_read_data[511:448];
        endcase
    end

    assign read_data = selected;

endmodule
