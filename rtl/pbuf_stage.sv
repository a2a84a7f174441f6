// Bus station register
module pbuf_stage #(
    parameter int VALID_WIDTH = 1,
    parameter int DATA_WIDTH = 128
) (
    input  logic                  clk,
    input  logic                  reset_synced,
    input  logic                  reset_early,
    input  logic                  test_mode,
    input  logic [VALID_WIDTH-1:0] in_valid,
    input  logic [DATA_WIDTH-1:0]  in_data,
    output logic [VALID_WIDTH-1:0] out_valid,
    output logic [DATA_WIDTH-1:0]  out_data
);

    // Late reset
    logic late_reset;
    logic reset;

    always_ff @(posedge clk) begin
        late_reset <= reset_synced;
    end

    assign reset = test_mode ? reset_early : late_reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= '0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= in_data;
    end

endmodule
