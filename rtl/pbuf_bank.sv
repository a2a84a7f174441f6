// One bank: SRAM, deferral queue, pending-write table and read stage.
// At each SRAM edge the bank serves, in this order, the read in its bank input register, the oldest deferred
// write, or the arriving write. An arriving write that can't go to the SRAM joins the queue, which is a ring of
// DEFER_DEPTH entries, so entries never move. A read whose row matches a queued entry takes the newest match,
// copied at the SRAM edge, in place of the SRAM data.
module pbuf_bank #(
    parameter int DEFER_DEPTH = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         arrival_valid,
    input  logic [7:0]   arrival_row,
    input  logic [127:0] arrival_data,

    input  logic         request_valid,
    input  logic [7:0]   request_row,
    input  logic [1:0]   request_lane,

    output logic [15:0]  out_select,
    output logic [127:0] out_data,

    output logic [1:0]   occupancy
);

    localparam int POINTER_BITS = DEFER_DEPTH > 2 ? 2 : 1;
    localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEFER_DEPTH - 1);

    // Bank input register
    logic       read_valid;
    logic [7:0] read_row;
    logic [1:0] read_lane;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_row <= request_row;
        read_lane <= request_lane;
    end

    // Deferral queue state
    logic [DEFER_DEPTH-1:0] entry_valid;
    logic [7:0]             entry_row [DEFER_DEPTH];
    logic [127:0]           entry_data [DEFER_DEPTH];
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic                   queued;
    logic                   drain;
    logic                   push;

    assign queued = |entry_valid;
    assign drain = !read_valid && queued;
    assign push = arrival_valid && (read_valid || queued);

    // Pending-write lookup, newest match
    logic [DEFER_DEPTH-1:0] match;
    logic                   matched;
    logic [POINTER_BITS-1:0] match_entry;

    always_comb begin
        logic [POINTER_BITS:0] position;

        for (int entry = 0; entry < DEFER_DEPTH; entry++) begin
            match[entry] = entry_valid[entry] && entry_row[entry] == read_row;
        end
        matched = |match;
        match_entry = head;
        for (int age = 0; age < DEFER_DEPTH; age++) begin
            position = {1'b0, head} + (POINTER_BITS+1)'(age);
            if (position >= (POINTER_BITS+1)'(DEFER_DEPTH)) begin
                position = position - (POINTER_BITS+1)'(DEFER_DEPTH);
            end
            for (int entry = 0; entry < DEFER_DEPTH; entry++) begin
                if (match[entry] && position == (POINTER_BITS+1)'(entry)) begin
                    match_entry = POINTER_BITS'(entry);
                end
            end
        end
    end

    // One entry mux serves both the drain and the copy, since a read and a drain never meet at one edge.
    logic [POINTER_BITS-1:0] selected_entry;
    logic [127:0]            selected_data;
    logic [7:0]              head_row;

    assign selected_entry = read_valid ? match_entry : head;

    always_comb begin
        selected_data = '0;
        head_row = '0;
        for (int entry = 0; entry < DEFER_DEPTH; entry++) begin
            selected_data = selected_data | (entry_data[entry] & {128{selected_entry == POINTER_BITS'(entry)}});
            head_row = head_row | (entry_row[entry] & {8{head == POINTER_BITS'(entry)}});
        end
    end

    // SRAM
    logic         sram_enable;
    logic [7:0]   sram_address;
    logic [127:0] sram_write_data;
    logic [127:0] sram_read_data;

    assign sram_enable = read_valid || queued || arrival_valid;
    assign sram_address = read_valid ? read_row : queued ? head_row : arrival_row;
    assign sram_write_data = queued ? selected_data : arrival_data;

    pbuf_sram u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (!read_valid),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // Queue update
    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
            head <= '0;
            tail <= '0;
        end else begin
            for (int entry = 0; entry < DEFER_DEPTH; entry++) begin
                if (push && tail == POINTER_BITS'(entry)) begin
                    entry_valid[entry] <= 1'b1;
                end else if (drain && head == POINTER_BITS'(entry)) begin
                    entry_valid[entry] <= 1'b0;
                end
            end
            if (push) begin
                tail <= tail == LAST_ENTRY ? '0 : tail + 1'b1;
            end
            if (drain) begin
                head <= head == LAST_ENTRY ? '0 : head + 1'b1;
            end
        end
    end

    for (genvar entry = 0; entry < DEFER_DEPTH; entry++) begin : g_entry
        logic         entry_clock;

        pbuf_icg u_icg (
            .clk         (clk),
            .enable      (push && tail == POINTER_BITS'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        logic [7:0]   stored_row;
        logic [127:0] stored_data;

        always_ff @(posedge entry_clock) begin
            stored_row <= arrival_row;
            stored_data <= arrival_data;
        end

        assign entry_row[entry] = stored_row;
        assign entry_data[entry] = stored_data;
    end

    // Read stage
    logic [3:0]   forward;
    logic         forward_load;
    logic [127:0] forward_data;
    logic         forward_clock;

    assign forward_load = read_valid && matched;

    always_ff @(posedge clk) begin
        forward <= {4{forward_load}};
    end

    // Lane selects
    // The read's lane leaves one-hot, in four copies of one bit per lane, one copy per 32 bits of the lane muxes,
    // so the tile needs no decode and no select drives more than 32 mux bits.
    logic [3:0] lane_hit;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_hit[lane] = read_valid && read_lane == 2'(lane);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            out_select <= '0;
        end else begin
            out_select <= {4{lane_hit}};
        end
    end

    pbuf_icg u_forward_icg (
        .clk         (clk),
        .enable      (forward_load),
        .test_enable (scan_en),
        .gated_clk   (forward_clock)
    );

    always_ff @(posedge forward_clock) begin
        forward_data <= selected_data;
    end

    // The SRAM output is unknown after an edge without a read, so we select it only with registered controls.
    // The forward select is kept in four copies like the lane selects.
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        assign out_data[32*slice +: 32] = forward[slice] ? forward_data[32*slice +: 32] : sram_read_data[32*slice +: 32];
    end

    // Occupancy for the model check
    always_comb begin
        occupancy = 2'd0;
        for (int entry = 0; entry < DEFER_DEPTH; entry++) begin
            occupancy = occupancy + {1'b0, entry_valid[entry]};
        end
    end

    // Checks
    no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) push && !drain |-> !(&entry_valid));

endmodule
