// Egress output registers
module pbuf_egress (
    input  logic          clk,
    input  logic          reset,
    input  logic [3:0]    station_valid,
    input  logic [511:0]  station_data,
    output logic [3:0]    egr_valid,
    output logic [511:0]  egr_data
);

    always_ff @(posedge clk) begin
        if (reset) begin
            egr_valid <= '0;
        end else begin
            egr_valid <= station_valid;
        end
    end

    always_ff @(posedge clk) begin
        egr_data <= station_data;
    end

endmodule
