// ============================================================================
// salu_decision.v  --  deferred-key table and cycle-4 decision
// ============================================================================

module salu_decision #(
    parameter NUM_UNITS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    lookup_valid,
    input  wire                    lookup_replay,
    input  wire [31:0]             lookup_timestamp,
    input  wire [15:0]             lookup_tag,
    input  wire [NUM_UNITS-1:0]    lookup_enable,
    input  wire [10*NUM_UNITS-1:0] lookup_index,
    input  wire                    decide_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                    decide_replay,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]             decide_timestamp,
    input  wire [15:0]             decide_tag,
    input  wire [NUM_UNITS-1:0]    decide_enable,
    input  wire [4*NUM_UNITS-1:0]  decide_match,
    input  wire [NUM_UNITS-1:0]    bist_busy,
    output wire [NUM_UNITS-1:0]    blocked,
    output wire                    stall,
    input  wire                    hold,
    input  wire [14:0]             max_age,
    input  wire                    order_errors_clear,
    input  wire                    age_errors_clear,
    output wire [4:0]              free_entries,
    output wire [NUM_UNITS-1:0]    unit_has_entry,
    output wire [15:0]             order_errors,
    output wire [15:0]             age_errors
);

    localparam ENTRIES    = 16;
    localparam SLOTS      = 4;
    localparam STALL_FREE = 10;

    // ========================================================================
    // Table entries
    // ========================================================================

    wire [ENTRIES-1:0]           entry_valid;
    wire [ENTRIES-1:0]           entry_own;
    wire [ENTRIES-1:0]           entry_before;
    wire [ENTRIES-1:0]           entry_level;
    wire [ENTRIES-1:0]           entry_expire;
    wire [NUM_UNITS*ENTRIES-1:0] entry_key_hit;
    wire [NUM_UNITS*ENTRIES-1:0] entry_mask;
    wire [ENTRIES-1:0]           entry_write;
    wire [ENTRIES-1:0]           entry_mask_load;
    wire [ENTRIES-1:0]           entry_allocate;
    wire [ENTRIES-1:0]           entry_release;
    wire [ENTRIES-1:0]           entry_decided;

    reg  [10*NUM_UNITS-1:0]      index_q;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            salu_decision_entry #(
                .NUM_UNITS (NUM_UNITS)
            ) u_entry (
                .clk              (clk),
                .rst_n            (rst_n),
                .scan_en          (scan_en),
                .lookup_replay    (lookup_valid & lookup_replay),
                .lookup_timestamp (lookup_timestamp),
                .lookup_tag       (lookup_tag),
                .lookup_index     (lookup_index),
                .own              (entry_own[e]),
                .stamp_before     (entry_before[e]),
                .stamp_level      (entry_level[e]),
                .key_hit          (entry_key_hit[NUM_UNITS*e +: NUM_UNITS]),
                .write            (entry_write[e]),
                .write_timestamp  (decide_timestamp),
                .write_tag        (decide_tag),
                .write_index      (index_q),
                .mask_load        (entry_mask_load[e]),
                .mask_value       (blocked),
                .allocate         (entry_allocate[e]),
                .release_entry    (entry_release[e]),
                .decided          (entry_decided[e]),
                .max_age          (max_age),
                .valid            (entry_valid[e]),
                .mask             (entry_mask[NUM_UNITS*e +: NUM_UNITS]),
                .expire           (entry_expire[e])
            );
        end
    endgenerate

    // ========================================================================
    // Allocation order
    // ========================================================================

    // older_than[f] bit e: entry e was allocated before entry f. An
    // allocation of entry a loads row a with the entries valid before it and
    // clears column a, so bits of freed entries never claim an order.
    reg  [ENTRIES-1:0] older_than [0:ENTRIES-1];

    integer row;

    always @(posedge clk) begin
        for (row = 0; row < ENTRIES; row = row + 1) begin
            if (entry_write[row]) begin
                older_than[row] <= entry_valid;
            end else begin
                older_than[row] <= older_than[row] & ~entry_write;
            end
        end
    end

    // ========================================================================
    // Lookup (cycle 3)
    // ========================================================================

    wire own_found = |entry_own;

    // entries allocated before the replay's own entry
    reg [ENTRIES-1:0] before_own;

    integer owner;

    always @(*) begin
        before_own = {ENTRIES{1'b0}};
        for (owner = 0; owner < ENTRIES; owner = owner + 1) begin
            if (entry_own[owner]) begin
                before_own = before_own | older_than[owner];
            end
        end
    end

    // An entry is older than the packet by its stamp, or on a level stamp by
    // rank. A packet without an own entry ranks after every entry.
    wire [ENTRIES-1:0] entry_older = entry_before | (entry_level & ({ENTRIES{~own_found}} | before_own));

    // order hits per unit, other than the own entry
    reg [NUM_UNITS-1:0] order_hit;

    integer unit;
    integer entry;

    always @(*) begin
        order_hit = {NUM_UNITS{1'b0}};
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            for (unit = 0; unit < NUM_UNITS; unit = unit + 1) begin
                if (entry_key_hit[NUM_UNITS*entry + unit] && entry_older[entry] && !entry_own[entry]) begin
                    order_hit[unit] = 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Record of the decisions ahead
    // ========================================================================

    // Slot k holds the packet decided k + 1 edges ago: per unit committed
    // and deferred, its stamp and the entry it held. The stamp and entry
    // matter only where a unit was deferred, so only then are they loaded.
    wire [NUM_UNITS-1:0] record_commit [0:SLOTS-2];
    wire [NUM_UNITS-1:0] record_defer  [0:SLOTS-2];
    wire [31:0]          record_stamp  [0:SLOTS-2];
    wire [ENTRIES-1:0]   record_entry  [0:SLOTS-2];

    reg  [ENTRIES-1:0]   own_q;
    reg                  own_found_q;

    wire [NUM_UNITS-1:0] decide_active = decide_enable & {NUM_UNITS{decide_valid}};

    genvar k;
    generate
        for (k = 0; k < SLOTS - 1; k = k + 1) begin : g_record
            wire                 load;
            wire [NUM_UNITS-1:0] commit_in;
            wire [NUM_UNITS-1:0] defer_in;
            wire [31:0]          stamp_in;
            wire [ENTRIES-1:0]   entry_in;

            if (k == 0) begin : g_first
                assign load      = decide_valid;
                assign commit_in = decide_active & ~blocked;
                assign defer_in  = blocked;
                assign stamp_in  = decide_timestamp;
                assign entry_in  = own_q;
            end else begin : g_next
                assign load      = |record_defer[k-1];
                assign commit_in = record_commit[k-1];
                assign defer_in  = record_defer[k-1];
                assign stamp_in  = record_stamp[k-1];
                assign entry_in  = record_entry[k-1];
            end

            reg [NUM_UNITS-1:0] commit;
            reg [NUM_UNITS-1:0] defer;
            reg [31:0]          stamp;
            reg [ENTRIES-1:0]   held_entry;
            wire                slot_clk;

            salu_clock_gate u_gate (
                .clk         (clk),
                .enable      (load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge clk) begin
                if (!rst_n) begin
                    commit <= {NUM_UNITS{1'b0}};
                    defer  <= {NUM_UNITS{1'b0}};
                end else begin
                    commit <= commit_in;
                    defer  <= defer_in;
                end
            end

            always @(posedge slot_clk) begin
                stamp <= stamp_in;
                held_entry <= entry_in;
            end

            assign record_commit[k] = commit;
            assign record_defer[k]  = defer;
            assign record_stamp[k]  = stamp;
            assign record_entry[k]  = held_entry;
        end
    endgenerate

    // Age order of each slot ahead against the packet in lookup. A deferred
    // packet ahead on a level stamp is older than a packet without an own
    // entry, and older than a replay only when its entry ranks earlier.
    wire [31:0]        ahead_stamp [0:SLOTS-1];
    wire [ENTRIES-1:0] ahead_entry [0:SLOTS-1];
    wire [SLOTS-1:0]   ahead_older;

    assign ahead_stamp[0] = decide_timestamp;
    assign ahead_entry[0] = own_q;

    generate
        for (k = 1; k < SLOTS; k = k + 1) begin : g_ahead
            assign ahead_stamp[k] = record_stamp[k-1];
            assign ahead_entry[k] = record_entry[k-1];
        end

        for (k = 0; k < SLOTS; k = k + 1) begin : g_ahead_older
            wire sign    = lookup_timestamp[31] ^ ahead_stamp[k][31] ^ (lookup_timestamp[30:0] < ahead_stamp[k][30:0]);
            wire level   = (lookup_timestamp[30:0] == ahead_stamp[k][30:0]);
            wire earlier = ~sign & ~level;
            wire ranked  = |(ahead_entry[k] & before_own & entry_valid);

            assign ahead_older[k] = earlier | (level & (~own_found | ranked));
        end
    endgenerate

    // ========================================================================
    // Lookup register (end of cycle 3)
    // ========================================================================

    // hazard_qualify bit 4u + k: a match on slot k blocks unit u. The first
    // slot is the decision made at this same edge, so it is qualified here
    // from blocked, one multiplexer after the decision.
    reg [NUM_UNITS-1:0]   order_q;
    reg [4*NUM_UNITS-1:0] hazard_qualify;

    wire lookup_clk;

    salu_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (lookup_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        index_q     <= lookup_index;
        own_q       <= entry_own;
        own_found_q <= own_found;
    end

    always @(posedge clk) begin
        order_q <= order_hit & lookup_enable & {NUM_UNITS{lookup_valid}};
    end

    integer lane;
    integer slot;

    always @(posedge clk) begin
        for (lane = 0; lane < NUM_UNITS; lane = lane + 1) begin
            hazard_qualify[4*lane] <= blocked[lane] ? ahead_older[0] : decide_active[lane];
            for (slot = 1; slot < SLOTS; slot = slot + 1) begin
                hazard_qualify[4*lane + slot] <= record_commit[slot-1][lane]
                                               | (record_defer[slot-1][lane] & ahead_older[slot]);
            end
        end
    end

    // ========================================================================
    // Decision (cycle 4)
    // ========================================================================

    genvar v;
    generate
        for (v = 0; v < NUM_UNITS; v = v + 1) begin : g_block
            wire hazard = |(decide_match[4*v +: 4] & hazard_qualify[4*v +: 4]);

            assign blocked[v] = decide_active[v] & (hazard | order_q[v] | bist_busy[v]);
        end
    endgenerate

    wire any_blocked = |blocked;

    // ========================================================================
    // Table update (end of cycle 4)
    // ========================================================================

    // lowest free entry of the table as the previous decision left it
    reg [ENTRIES-1:0] free_pick;
    reg               free_taken;

    always @(*) begin
        free_pick  = {ENTRIES{1'b0}};
        free_taken = 1'b0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (!entry_valid[entry] && !free_taken) begin
                free_pick[entry] = 1'b1;
                free_taken       = 1'b1;
            end
        end
    end

    wire allocate = decide_valid & ~own_found_q & any_blocked;
    wire overflow = allocate & ~free_taken;

    assign entry_write     = free_pick & {ENTRIES{decide_valid}};
    assign entry_mask_load = (free_pick | own_q) & {ENTRIES{decide_valid}};
    assign entry_allocate  = free_pick & {ENTRIES{allocate}};
    assign entry_release   = own_q & {ENTRIES{decide_valid & ~any_blocked}};
    assign entry_decided   = own_q & {ENTRIES{decide_valid}};

    // ========================================================================
    // Free entries, stall, unit status
    // ========================================================================

    reg [4:0] free_count;

    always @(*) begin
        free_count = 5'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            free_count = free_count + {4'd0, ~entry_valid[entry]};
        end
    end

    assign free_entries = free_count;
    assign stall        = hold | (|bist_busy) | (free_count < STALL_FREE);

    reg [NUM_UNITS-1:0] has_entry;

    always @(*) begin
        has_entry = {NUM_UNITS{1'b0}};
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (entry_valid[entry]) begin
                has_entry = has_entry | entry_mask[NUM_UNITS*entry +: NUM_UNITS];
            end
        end
    end

    assign unit_has_entry = has_entry;

    // ========================================================================
    // Error counters
    // ========================================================================

    // Both counters count one edge after the event, which keeps the lookup
    // compares and the decision out of their adders.
    reg               overflow_q;
    reg [ENTRIES-1:0] expire_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_q <= 1'b0;
            expire_q   <= {ENTRIES{1'b0}};
        end else begin
            overflow_q <= overflow;
            expire_q   <= entry_expire;
        end
    end

    reg [4:0] expired;

    always @(*) begin
        expired = 5'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            expired = expired + {4'd0, expire_q[entry]};
        end
    end

    reg  [15:0] order_errors_q;
    reg  [15:0] age_errors_q;
    wire [16:0] age_errors_sum = {1'b0, age_errors_q} + {12'd0, expired};

    always @(posedge clk) begin
        if (!rst_n || order_errors_clear) begin
            order_errors_q <= 16'd0;
        end else if (overflow_q && order_errors_q != 16'hFFFF) begin
            order_errors_q <= order_errors_q + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || age_errors_clear) begin
            age_errors_q <= 16'd0;
        end else if (age_errors_sum[16]) begin
            age_errors_q <= 16'hFFFF;
        end else begin
            age_errors_q <= age_errors_sum[15:0];
        end
    end

    assign order_errors = order_errors_q;
    assign age_errors   = age_errors_q;

endmodule
