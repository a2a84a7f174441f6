// Handle assembly and handle output registers
module pbuf_handle (
    input  logic          clk,
    input  logic          reset_synced,
    input  logic          reset_early,
    input  logic          test_mode,

    input  logic [3:0]    port_take,
    input  logic [15:0]   grant_bank,
    input  logic [31:0]   grant_row,

    input  logic [3:0]    header_last,
    input  logic [47:0]   header_pkt,
    input  logic [39:0]   header_cell,
    input  logic [23:0]   header_oport,

    output logic [3:0]    qm_hdl_valid,
    output logic [3:0]    qm_hdl_last,
    output logic [15:0]   qm_hdl_bank,
    output logic [31:0]   qm_hdl_row,
    output logic [47:0]   qm_hdl_pkt,
    output logic [39:0]   qm_hdl_cell,
    output logic [23:0]   qm_hdl_oport
);

    // Late reset
    logic late_reset;
    logic reset;

    always_ff @(posedge clk) begin
        late_reset <= reset_synced;
    end

    assign reset = test_mode ? reset_early : late_reset;

    // Grant stage, one cycle after the cell is taken
    logic [3:0]  grant_valid;
    logic [15:0] granted_bank;
    logic [31:0] granted_row;

    always_ff @(posedge clk) begin
        if (reset) begin
            grant_valid <= '0;
        end else begin
            grant_valid <= port_take;
        end
    end

    always_ff @(posedge clk) begin
        granted_bank <= grant_bank;
        granted_row <= grant_row;
    end

    // Output registers
    always_ff @(posedge clk) begin
        if (reset) begin
            qm_hdl_valid <= '0;
        end else begin
            qm_hdl_valid <= grant_valid;
        end
    end

    always_ff @(posedge clk) begin
        qm_hdl_last <= header_last;
        qm_hdl_bank <= granted_bank;
        qm_hdl_row <= granted_row;
        qm_hdl_pkt <= header_pkt;
        qm_hdl_cell <= header_cell;
        qm_hdl_oport <= header_oport;
    end

endmodule
