// Bank tile: one group of four banks with its arrival register and lane output registers.
// The arrival register takes the group's cell from the ingress station and offers it to the bank it names. The
// read requests from the request station are decoded to the tile's banks, and each bank's read stage is steered
// to the lane that asked for it. The lane outputs are zero when not valid and are ORed with the lanes of the
// tile to the west, so the egress stations see the OR of all tiles.
module pbuf_tile #(
    parameter int GROUP = 0,
    parameter int DEFER_DEPTH = 2
) (
    input  logic           clk,
    input  logic           reset_synced,
    input  logic           reset_early,
    input  logic           test_mode,
    input  logic           scan_en,

    input  logic           arrival_valid,
    input  logic [137:0]   arrival_word,

    input  logic [3:0]     request_valid,
    input  logic [47:0]    request_word,

    input  logic [3:0]     lane_in_valid,
    input  logic [511:0]   lane_in_data,
    output logic [3:0]     lane_valid,
    output logic [511:0]   lane_data,

    output logic [7:0]     occupancy
);

    // Late reset
    logic late_reset;
    logic reset;

    always_ff @(posedge clk) begin
        late_reset <= reset_synced;
    end

    assign reset = test_mode ? reset_early : late_reset;

    // Arrival register
    logic         arrived;
    logic [1:0]   arrived_bank;
    logic [7:0]   arrived_row;
    logic [127:0] arrived_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            arrived <= 1'b0;
        end else begin
            arrived <= arrival_valid;
        end
    end

    always_ff @(posedge clk) begin
        {arrived_bank, arrived_row, arrived_data} <= arrival_word;
    end

    // Banks
    logic [15:0]  bank_select [4];
    logic [127:0] bank_data [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic       request_here;
        logic [7:0] request_row;
        logic [1:0] request_lane;

        // Lanes name distinct banks after the conflict check, so at most one lane hits.
        always_comb begin
            request_here = 1'b0;
            request_row = '0;
            request_lane = '0;
            for (int lane = 0; lane < 4; lane++) begin
                if (request_valid[lane] && request_word[12*lane + 8 +: 4] == 4'(4*GROUP + bank)) begin
                    request_here = 1'b1;
                    request_row = request_row | request_word[12*lane +: 8];
                    request_lane = request_lane | 2'(lane);
                end
            end
        end

        pbuf_bank #(.DEFER_DEPTH(DEFER_DEPTH)) u_bank (
            .clk           (clk),
            .reset         (reset),
            .scan_en       (scan_en),
            .arrival_valid (arrived && arrived_bank == 2'(bank)),
            .arrival_row   (arrived_row),
            .arrival_data  (arrived_data),
            .request_valid (request_here),
            .request_row   (request_row),
            .request_lane  (request_lane),
            .out_select    (bank_select[bank]),
            .out_data      (bank_data[bank]),
            .occupancy     (occupancy[2*bank +: 2])
        );
    end

    // Lane output registers
    logic [3:0]   own_valid;
    logic [511:0] own_data;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [3:0]   hit;
        logic [127:0] merged;

        always_comb begin
            merged = '0;
            for (int bank = 0; bank < 4; bank++) begin
                hit[bank] = bank_select[bank][lane];
                for (int slice = 0; slice < 4; slice++) begin
                    merged[32*slice +: 32] = merged[32*slice +: 32]
                        | (bank_data[bank][32*slice +: 32] & {32{bank_select[bank][4*slice + lane]}});
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                own_valid[lane] <= 1'b0;
            end else begin
                own_valid[lane] <= |hit;
            end
        end

        always_ff @(posedge clk) begin
            own_data[128*lane +: 128] <= merged;
        end
    end

    assign lane_valid = own_valid | lane_in_valid;
    assign lane_data = own_data | lane_in_data;

endmodule
