// Free-row FIFO of one bank, two entries, with its offer-ready register
module pbuf_row_fifo (
    input  logic       clk,
    input  logic       reset_early,
    input  logic       reset_late,
    input  logic       offer_valid,
    input  logic [7:0] offer_row,
    output logic       offer_ready,
    input  logic       pop,
    output logic [7:0] head_row,
    output logic [1:0] count
);

    logic [1:0] entry_valid;
    logic [7:0] entry_row [2];
    logic       write_pointer;
    logic       read_pointer;
    logic       push;
    logic [2:0] promised;
    logic [2:0] allowed;

    assign push = offer_valid && offer_ready;
    assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
    assign head_row = entry_row[read_pointer];

    // Ready for the edge after next
    // We count the offer at the next edge as taken if ready is high for it, and the pop of this cycle's grant.
    // Later pops are not known yet, so a push can never meet a full FIFO.
    assign promised = {1'b0, count} + {2'd0, offer_ready};
    assign allowed = 3'd1 + {2'd0, pop};

    always_ff @(posedge clk) begin
        if (reset_early || reset_late) begin
            offer_ready <= 1'b0;
        end else begin
            offer_ready <= promised <= allowed;
        end
    end

    // Entries
    always_ff @(posedge clk) begin
        if (reset_late) begin
            entry_valid <= '0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            for (int entry = 0; entry < 2; entry++) begin
                if (push && write_pointer == entry[0]) begin
                    entry_valid[entry] <= 1'b1;
                end else if (pop && read_pointer == entry[0]) begin
                    entry_valid[entry] <= 1'b0;
                end
            end
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        always_ff @(posedge clk) begin
            if (push && write_pointer == 1'(entry)) begin
                entry_row[entry] <= offer_row;
            end
        end
    end

    // Checks
    no_overflow: assert property (@(posedge clk) disable iff (reset_late !== 1'b0) push |-> count < 2);
    no_underflow: assert property (@(posedge clk) disable iff (reset_late !== 1'b0) pop |-> count > 0);

endmodule
