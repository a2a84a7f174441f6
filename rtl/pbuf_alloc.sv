// Bank allocator: group permutation, bank reservations, free rows and the deferral-occupancy model.
// In cycle c we reserve, for each group, one random bank that is sure to take a write granted in cycle c+2, and
// the port that owns the group then is told ready at edge c+1. The grant in cycle c+2 uses the reservation and
// pops the bank's free-row FIFO, or releases it when no cell came. A bank is sure when the ring leaves it
// enabled, its FIFO keeps a row for it, and the occupancy model, which replays every bank's arbitration from the
// reads at the read input registers and the writes we granted, bounds its deferral queue below DEFER_DEPTH.
module pbuf_alloc #(
    parameter int DEFER_DEPTH = 2
) (
    input  logic           clk,
    input  logic           reset_synced,
    input  logic           reset_early,
    input  logic           test_mode,

    input  logic [15:0]    qm_free_valid,
    input  logic [127:0]   qm_free_row,
    output logic [15:0]    qm_free_ready,

    input  logic [15:0]    bank_mask,
    input  logic [15:0]    bank_read,
    input  logic [3:0]     port_take,

    output logic [15:0]    owner_ahead,
    output logic [3:0]     sure_idle,
    output logic [3:0]     sure_taken,

    output logic [7:0]     launch_bank,
    output logic [31:0]    launch_row,
    output logic [15:0]    grant_bank,
    output logic [31:0]    grant_row,

    output logic [31:0]    occupancy
);

    // Late reset
    logic late_reset;
    logic reset_late;

    always_ff @(posedge clk) begin
        late_reset <= reset_synced;
    end

    assign reset_late = test_mode ? reset_early : late_reset;

    // Random source
    // A 31-bit Fibonacci LFSR on x^31 + x^18 + 1, shifted 24 places a cycle. Bits 30:7 are new every cycle, and
    // each is the XOR of at most three bits of the last state.
    localparam logic [30:0] LFSR_SEED = 31'h1D87_2B41;

    logic [30:0] lfsr;
    logic [54:0] lfsr_extended;

    always_comb begin
        lfsr_extended = {24'd0, lfsr};
        for (int bit_index = 31; bit_index < 55; bit_index++) begin
            lfsr_extended[bit_index] = lfsr_extended[bit_index - 31] ^ lfsr_extended[bit_index - 13];
        end
    end

    always_ff @(posedge clk) begin
        if (reset_late) begin
            lfsr <= LFSR_SEED;
        end else begin
            lfsr <= lfsr_extended[54:24];
        end
    end

    // Group permutation, drawn two cycles ahead
    // Port 0 takes one of four groups, port 1 one of the three left and port 2 one of the last two. The middle
    // draw splits eight random bits into thirds, which is uniform to within one part in 85.
    logic [1:0] first_draw;
    logic [7:0] second_random;
    logic [1:0] second_draw;
    logic       third_draw;
    logic [7:0] permutation_drawn;
    logic [7:0] permutation_ahead;
    logic [7:0] permutation_next;
    logic [7:0] permutation_now;

    assign first_draw = lfsr[20:19];
    assign second_random = lfsr[28:21];
    assign second_draw = second_random >= 8'd171 ? 2'd2 : second_random >= 8'd86 ? 2'd1 : 2'd0;
    assign third_draw = lfsr[29];

    always_comb begin
        logic [3:0] taken;
        logic [1:0] wanted;
        logic [1:0] seen;
        logic [1:0] chosen;

        taken = '0;
        permutation_drawn = '0;
        for (int port = 0; port < 4; port++) begin
            case (port)
                0: wanted = first_draw;
                1: wanted = second_draw;
                2: wanted = {1'b0, third_draw};
                default: wanted = 2'd0;
            endcase
            seen = 2'd0;
            chosen = 2'd0;
            for (int group = 0; group < 4; group++) begin
                if (!taken[group]) begin
                    if (seen == wanted) begin
                        chosen = 2'(group);
                    end
                    seen = seen + 2'd1;
                end
            end
            taken[chosen] = 1'b1;
            permutation_drawn[2*port +: 2] = chosen;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_late) begin
            permutation_ahead <= 8'hE4;
            permutation_next <= 8'hE4;
            permutation_now <= 8'hE4;
        end else begin
            permutation_ahead <= permutation_drawn;
            permutation_next <= permutation_ahead;
            permutation_now <= permutation_next;
        end
    end

    logic [15:0] owner_now;

    for (genvar group = 0; group < 4; group++) begin : g_owner
        for (genvar port = 0; port < 4; port++) begin : g_port
            assign owner_ahead[4*group + port] = permutation_ahead[2*port +: 2] == 2'(group);
            assign owner_now[4*group + port] = permutation_now[2*port +: 2] == 2'(group);
        end
    end

    // Reservations for the next cycle and for this one
    logic [3:0] reserve_valid;
    logic [7:0] reserve_bank;
    logic [3:0] next_valid;
    logic [7:0] next_bank;
    logic [3:0] now_valid;
    logic [7:0] now_bank;
    logic [3:0] group_take;

    for (genvar group = 0; group < 4; group++) begin : g_take
        assign group_take[group] = |(owner_now[4*group +: 4] & port_take);
    end

    always_ff @(posedge clk) begin
        if (reset_late) begin
            next_valid <= '0;
            now_valid <= '0;
        end else begin
            next_valid <= reserve_valid;
            now_valid <= next_valid;
        end
    end

    always_ff @(posedge clk) begin
        next_bank <= reserve_bank;
        now_bank <= next_bank;
    end

    // Free-row FIFOs
    logic [15:0] grant;
    logic [7:0]  head_row [16];
    logic [1:0]  row_count [16];

    for (genvar bank = 0; bank < 16; bank++) begin : g_fifo
        pbuf_row_fifo u_fifo (
            .clk         (clk),
            .reset_early (reset_early),
            .reset_late  (reset_late),
            .offer_valid (qm_free_valid[bank]),
            .offer_row   (qm_free_row[8*bank +: 8]),
            .offer_ready (qm_free_ready[bank]),
            .pop         (grant[bank]),
            .head_row    (head_row[bank]),
            .count       (row_count[bank])
        );
    end

    // Occupancy model and sure banks
    // level holds each bank's queue occupancy after SRAM edge c+2. We step it over edge c+3 with the read now in
    // the read input register and the write now in the launch register, both of which reach that SRAM edge.
    logic [1:0]  level [16];
    logic [1:0]  level_ahead [16];
    logic [15:0] launched;
    logic [15:0] grant_if_taken;
    logic [15:0] reserved_next;
    logic [15:0] bank_sure_idle;
    logic [15:0] bank_sure_taken;

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
        localparam int GROUP = bank / 4;
        localparam logic [1:0] MEMBER = 2'(bank % 4);

        logic [1:0] level_read;
        logic [1:0] level_quiet;
        logic [2:0] bound_read;
        logic [2:0] bound_quiet;
        logic       fits_read_idle;
        logic       fits_read_taken;
        logic       fits_quiet_idle;
        logic       fits_quiet_taken;
        logic       rows_idle;
        logic       rows_taken;

        // Step over edge c+3
        // Both outcomes of the read are worked out ahead, so the registered read bit only picks one.
        assign level_read = level[bank] + {1'b0, launched[bank]};
        assign level_quiet = level[bank] == 2'd0 ? 2'd0 : level[bank] - 2'd1 + {1'b0, launched[bank]};
        assign level_ahead[bank] = bank_read[bank] ? level_read : level_quiet;

        assign grant_if_taken[bank] = now_valid[GROUP] && now_bank[2*GROUP +: 2] == MEMBER;
        assign reserved_next[bank] = next_valid[GROUP] && next_bank[2*GROUP +: 2] == MEMBER;
        assign grant[bank] = group_take[GROUP] && grant_if_taken[bank];

        // Queue bound with this cycle's grant and the next cycle's reservation
        assign bound_read = {1'b0, level_read} + {2'd0, reserved_next[bank]};
        assign bound_quiet = {1'b0, level_quiet} + {2'd0, reserved_next[bank]};
        assign fits_read_idle = bound_read < 3'(DEFER_DEPTH);
        assign fits_read_taken = bound_read + {2'd0, grant_if_taken[bank]} < 3'(DEFER_DEPTH);
        assign fits_quiet_idle = bound_quiet < 3'(DEFER_DEPTH);
        assign fits_quiet_taken = bound_quiet + {2'd0, grant_if_taken[bank]} < 3'(DEFER_DEPTH);

        // Row credit
        assign rows_idle = {1'b0, row_count[bank]} >= 3'd1 + {2'd0, reserved_next[bank]};
        assign rows_taken = {1'b0, row_count[bank]} >= 3'd1 + {2'd0, reserved_next[bank]} + {2'd0, grant_if_taken[bank]};

        assign bank_sure_idle[bank] = !bank_mask[bank] && rows_idle
            && (bank_read[bank] ? fits_read_idle : fits_quiet_idle);
        assign bank_sure_taken[bank] = !bank_mask[bank] && rows_taken
            && (bank_read[bank] ? fits_read_taken : fits_quiet_taken);

        always_ff @(posedge clk) begin
            if (reset_late) begin
                level[bank] <= 2'd0;
                launched[bank] <= 1'b0;
            end else begin
                level[bank] <= level_ahead[bank];
                launched[bank] <= grant[bank];
            end
        end

        assign occupancy[2*bank +: 2] = level[bank];
    end

    // Random choice among the sure banks of each group
    // We try both outcomes of this cycle's grant and let the port's take pick one late, because it comes from the
    // ingress strip. The search starts at a random bank and runs either way round, so each sure bank of a pair is
    // equally likely. The search order comes from registers alone, so we turn it into a precedence matrix first
    // and the sure banks pass through two gates only.
    for (genvar group = 0; group < 4; group++) begin : g_choice
        logic [1:0]  start;
        logic        downward;
        logic [15:0] precedes;
        logic [3:0]  candidates_idle;
        logic [3:0]  candidates_taken;
        logic [3:0]  chosen_idle;
        logic [3:0]  chosen_taken;
        logic [1:0]  choice_idle;
        logic [1:0]  choice_taken;

        assign start = lfsr[7 + 3*group +: 2];
        assign downward = lfsr[7 + 3*group + 2];
        assign candidates_idle = bank_sure_idle[4*group +: 4];
        assign candidates_taken = bank_sure_taken[4*group +: 4];

        always_comb begin
            logic [1:0] rank [4];

            for (int member = 0; member < 4; member++) begin
                rank[member] = downward ? start - 2'(member) : 2'(member) - start;
            end
            for (int earlier = 0; earlier < 4; earlier++) begin
                for (int member = 0; member < 4; member++) begin
                    precedes[4*member + earlier] = rank[earlier] < rank[member];
                end
            end
        end

        always_comb begin
            for (int member = 0; member < 4; member++) begin
                chosen_idle[member] = candidates_idle[member] && !(|(candidates_idle & precedes[4*member +: 4]));
                chosen_taken[member] = candidates_taken[member] && !(|(candidates_taken & precedes[4*member +: 4]));
            end
        end

        always_comb begin
            choice_idle = '0;
            choice_taken = '0;
            for (int member = 0; member < 4; member++) begin
                choice_idle = choice_idle | (2'(member) & {2{chosen_idle[member]}});
                choice_taken = choice_taken | (2'(member) & {2{chosen_taken[member]}});
            end
        end

        assign sure_idle[group] = |candidates_idle;
        assign sure_taken[group] = |candidates_taken;
        assign reserve_valid[group] = group_take[group] ? sure_taken[group] : sure_idle[group];
        assign reserve_bank[2*group +: 2] = group_take[group] ? choice_taken : choice_idle;
    end

    // Bank and row of this cycle's grants
    for (genvar group = 0; group < 4; group++) begin : g_launch
        assign launch_bank[2*group +: 2] = now_bank[2*group +: 2];
        assign launch_row[8*group +: 8] = head_row[4*group + int'(now_bank[2*group +: 2])];
    end

    for (genvar port = 0; port < 4; port++) begin : g_grant
        logic [1:0] group;

        assign group = permutation_now[2*port +: 2];
        assign grant_bank[4*port +: 4] = {group, now_bank[2*group +: 2]};
        assign grant_row[8*port +: 8] = launch_row[8*group +: 8];
    end

    // Checks
    for (genvar port = 0; port < 4; port++) begin : g_check
        logic [1:0] group;
        logic [3:0] bank;

        assign group = permutation_now[2*port +: 2];
        assign bank = {group, now_bank[2*group +: 2]};

        reserved_for_take: assert property (@(posedge clk) disable iff (reset_late !== 1'b0)
            port_take[port] |-> now_valid[group]);
        row_for_take: assert property (@(posedge clk) disable iff (reset_late !== 1'b0)
            port_take[port] |-> row_count[bank] != 2'd0);
    end

endmodule
