// Egress output registers
module pbuf_egress (
    input  logic          clk,
    input  logic          reset_synced,
    input  logic          reset_early,
    input  logic          test_mode,
    input  logic [3:0]    station_valid,
    input  logic [511:0]  station_data,
    output logic [3:0]    egr_valid,
    output logic [511:0]  egr_data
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
            egr_valid <= '0;
        end else begin
            egr_valid <= station_valid;
        end
    end

    always_ff @(posedge clk) begin
        egr_data <= station_data;
    end

endmodule
