// Bus station register, ORing its sources
module pbuf_stage #(
    parameter int VALID_WIDTH = 1,
    parameter int DATA_WIDTH = 128,
    parameter int SOURCES = 1
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic [SOURCES*VALID_WIDTH-1:0] in_valid,
    input  logic [SOURCES*DATA_WIDTH-1:0]  in_data,
    output logic [VALID_WIDTH-1:0]         out_valid,
    output logic [DATA_WIDTH-1:0]          out_data
);

    // Sources drive zero data when not valid, so an OR merges them
    logic [VALID_WIDTH-1:0] merged_valid;
    logic [DATA_WIDTH-1:0]  merged_data;

    always_comb begin
        merged_valid = '0;
        merged_data = '0;
        for (int source = 0; source < SOURCES; source++) begin
            merged_valid = merged_valid | in_valid[source*VALID_WIDTH +: VALID_WIDTH];
            merged_data = merged_data | in_data[source*DATA_WIDTH +: DATA_WIDTH];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= '0;
        end else begin
            out_valid <= merged_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= merged_data;
    end

endmodule
