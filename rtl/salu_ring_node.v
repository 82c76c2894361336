// ============================================================================
// salu_ring_node.v  --  configuration ring node with core crossing
// ============================================================================

module salu_ring_node (
    input  wire [7:0]  node_address,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid,
    output wire        reg_request,
    output wire        reg_write,
    output wire [7:0]  reg_address,
    output wire [31:0] reg_write_data,
    input  wire        reg_refuse,
    input  wire [31:0] reg_read_data
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_CAPTURE = 3'd1;
    localparam [2:0] STATE_REQUEST = 3'd2;
    localparam [2:0] STATE_WAIT    = 3'd3;
    localparam [2:0] STATE_SEND    = 3'd4;
    localparam [2:0] STATE_GAP     = 3'd5;

    localparam [1:0] STATUS_DONE    = 2'b01;
    localparam [1:0] STATUS_REFUSED = 2'b10;

    // ========================================================================
    // Ring domain
    // ========================================================================

    reg  [2:0]  state;
    reg  [2:0]  byte_count;
    reg         previous_valid;
    reg         pass_frame;
    reg  [7:0]  hop_data;
    reg         hop_valid;
    reg  [4:0]  frame_spare;
    reg         frame_write;
    reg  [7:0]  frame_address;
    reg  [31:0] frame_data;
    reg  [1:0]  frame_status;
    reg         request;

    wire        acknowledge_ring;
    wire        core_acknowledge;
    wire        core_refuse;
    wire [31:0] core_read_data;

    salu_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (ring_clk),
        .d   (core_acknowledge),
        .q   (acknowledge_ring)
    );

    wire first_byte   = ring_in_valid & ~previous_valid;
    wire address_hit  = first_byte & (ring_in_data == node_address);
    wire state_idle   = (state == STATE_IDLE);
    wire last_byte    = (byte_count == 3'd6);

    // frame boundary
    always @(posedge ring_clk) begin
        previous_valid <= ring_in_valid;
    end

    // A frame is passed only when its first byte finds the node idle, so a
    // frame that starts while the node holds its own is dropped whole.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pass_frame <= 1'b0;
        end else if (first_byte) begin
            pass_frame <= state_idle & ~address_hit;
        end else if (!ring_in_valid) begin
            pass_frame <= 1'b0;
        end
    end

    // frame state
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            state        <= STATE_IDLE;
            byte_count   <= 3'd0;
            request      <= 1'b0;
            frame_status <= STATUS_DONE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (address_hit) begin
                        state      <= STATE_CAPTURE;
                        byte_count <= 3'd1;
                    end
                end
                STATE_CAPTURE: begin
                    if (!ring_in_valid) begin
                        state <= STATE_IDLE;
                    end else if (last_byte) begin
                        state <= STATE_REQUEST;
                    end else begin
                        byte_count <= byte_count + 3'd1;
                    end
                end
                // The core side answers every request, in reset too, so
                // the ring side never decides a refusal of its own.
                STATE_REQUEST: begin
                    if (!acknowledge_ring) begin
                        state   <= STATE_WAIT;
                        request <= 1'b1;
                    end
                end
                STATE_WAIT: begin
                    if (acknowledge_ring) begin
                        state        <= STATE_SEND;
                        byte_count   <= 3'd0;
                        request      <= 1'b0;
                        frame_status <= core_refuse ? STATUS_REFUSED : STATUS_DONE;
                    end
                end
                STATE_SEND: begin
                    if (last_byte) begin
                        state <= STATE_GAP;
                    end else begin
                        byte_count <= byte_count + 3'd1;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // frame fields
    wire capture_byte = (state == STATE_CAPTURE) & ring_in_valid;
    wire read_return  = (state == STATE_WAIT) & acknowledge_ring & ~core_refuse & ~frame_write;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            frame_spare   <= 5'd0;
            frame_write   <= 1'b0;
            frame_address <= 8'd0;
        end else if (capture_byte && byte_count == 3'd1) begin
            frame_spare   <= ring_in_data[7:3];
            frame_write   <= ring_in_data[0];
        end else if (capture_byte && byte_count == 3'd2) begin
            frame_address <= ring_in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            frame_data <= 32'd0;
        end else if (read_return) begin
            frame_data <= core_read_data;
        end else if (capture_byte && byte_count == 3'd3) begin
            frame_data[7:0] <= ring_in_data;
        end else if (capture_byte && byte_count == 3'd4) begin
            frame_data[15:8] <= ring_in_data;
        end else if (capture_byte && byte_count == 3'd5) begin
            frame_data[23:16] <= ring_in_data;
        end else if (capture_byte && byte_count == 3'd6) begin
            frame_data[31:24] <= ring_in_data;
        end
    end

    // outgoing byte of the node's own frame
    reg [7:0] send_byte;

    always @(*) begin
        case (byte_count)
            3'd0:    send_byte = node_address;
            3'd1:    send_byte = {frame_spare, frame_status, frame_write};
            3'd2:    send_byte = frame_address;
            3'd3:    send_byte = frame_data[7:0];
            3'd4:    send_byte = frame_data[15:8];
            3'd5:    send_byte = frame_data[23:16];
            default: send_byte = frame_data[31:24];
        endcase
    end

    // hop register
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            hop_data  <= 8'd0;
            hop_valid <= 1'b0;
        end else if (state == STATE_SEND) begin
            hop_data  <= send_byte;
            hop_valid <= 1'b1;
        end else begin
            hop_data  <= ring_in_data;
            hop_valid <= ring_in_valid & state_idle & (first_byte ? ~address_hit : pass_frame);
        end
    end

    assign ring_out_data  = hop_data;
    assign ring_out_valid = hop_valid;

    // ========================================================================
    // Core domain
    // ========================================================================

    wire request_core;
    wire ring_ready_core;

    salu_sync #(.WIDTH(1)) u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_core)
    );

    salu_sync #(.WIDTH(1)) u_ring_reset_sync (
        .clk (core_clk),
        .d   (ring_rst_n),
        .q   (ring_ready_core)
    );

    reg        acknowledge;
    reg  [3:0] settle_count;
    reg        response_refuse;
    reg [31:0] response_data;

    // No access from the core edge at which ring_ready_core is low.
    // ring_rst_n comes from a ring_clk register, and the ring side clears
    // the frame fields one ring edge after it falls; ring_ready_core falls
    // within two core edges of ring_rst_n, which is less than a ring cycle
    // for core_clk periods up to 1.2 ns, so no access reads the fields
    // while they change.
    wire new_request = request_core & ~acknowledge & ring_ready_core;
    wire core_open   = core_rst_n & (settle_count == 4'd0);

    // A request can reach the core side up to one ring cycle and three core
    // cycles after its frame's last byte, so requests are refused for 12
    // core cycles after the reset. That covers a frame that ended while
    // core_rst_n was low, and ends before a frame 4 ring cycles after the
    // reset, for core_clk periods from 0.4 to 1.2 ns.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            settle_count <= 4'd12;
        end else if (settle_count != 4'd0) begin
            settle_count <= settle_count - 4'd1;
        end
    end

    // Four-phase acknowledge. Only the ring reset clears the handshake, so
    // a core reset leaves an answer in flight as it is, held for the ring
    // side that samples it.
    always @(posedge core_clk) begin
        if (!ring_ready_core) begin
            acknowledge <= 1'b0;
        end else if (new_request) begin
            acknowledge <= 1'b1;
        end else if (!request_core) begin
            acknowledge <= 1'b0;
        end
    end

    // held response
    always @(posedge core_clk) begin
        if (!ring_ready_core) begin
            response_refuse <= 1'b0;
            response_data   <= 32'd0;
        end else if (new_request) begin
            response_refuse <= ~core_open | reg_refuse;
            response_data   <= reg_read_data;
        end
    end

    assign reg_request    = new_request & core_open;
    assign reg_write      = frame_write;
    assign reg_address    = frame_address;
    assign reg_write_data = frame_data;

    assign core_acknowledge = acknowledge;
    assign core_refuse      = response_refuse;
    assign core_read_data   = response_data;

endmodule
