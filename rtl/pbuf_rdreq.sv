// Read input registers and lane-conflict check.
// The queue manager must name distinct banks in one cycle. When two valid lanes name one bank we serve the
// lowest of them, drop the others before the request station, and report the conflict to the status unit.
// The allocator gets one registered bit per bank read, three edges before the reads reach their SRAMs.
module pbuf_rdreq (
    input  logic          clk,
    input  logic          reset_synced,
    input  logic          reset_early,
    input  logic          test_mode,

    input  logic [3:0]    qm_rd_valid,
    input  logic [15:0]   qm_rd_bank,
    input  logic [31:0]   qm_rd_row,

    output logic [15:0]   bank_read,

    output logic [3:0]    request_valid,
    output logic [47:0]   request_word,
    output logic          conflict_event
);

    // Late reset
    logic late_reset;
    logic reset;

    always_ff @(posedge clk) begin
        late_reset <= reset_synced;
    end

    assign reset = test_mode ? reset_early : late_reset;

    // Read input registers
    logic [3:0]  read_valid;
    logic [15:0] read_bank;
    logic [31:0] read_row;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= '0;
        end else begin
            read_valid <= qm_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_bank <= qm_rd_bank;
        read_row <= qm_rd_row;
    end

    // Banks read, for the allocator
    // We decode the banks at the pins, so that the allocator's one-cycle loop starts at a register.
    logic [15:0] bank_named;

    always_comb begin
        bank_named = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (qm_rd_valid[lane]) begin
                bank_named[qm_rd_bank[4*lane +: 4]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_read <= '0;
        end else begin
            bank_read <= bank_named;
        end
    end

    // Lane conflicts
    logic [3:0] conflict;

    always_comb begin
        conflict = '0;
        for (int lane = 1; lane < 4; lane++) begin
            for (int lower = 0; lower < lane; lower++) begin
                if (read_valid[lane] && read_valid[lower] && read_bank[4*lane +: 4] == read_bank[4*lower +: 4]) begin
                    conflict[lane] = 1'b1;
                end
            end
        end
    end

    assign request_valid = read_valid & ~conflict;

    for (genvar lane = 0; lane < 4; lane++) begin : g_word
        assign request_word[12*lane +: 12] = {read_bank[4*lane +: 4], read_row[8*lane +: 8]};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            conflict_event <= 1'b0;
        end else begin
            conflict_event <= |conflict;
        end
    end

endmodule
