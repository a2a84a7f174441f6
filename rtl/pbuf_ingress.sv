// Ingress ports, packet headers and the port-to-group crossbar.
// Each port register takes the cell at the pin when ing_valid meets the registered ing_ready, which is loaded
// one cycle ahead from whether the allocator holds a bank for the group that the port will own, so a taken cell
// always has a bank. In the next cycle the crossbar moves each port's cell to the launch register of the group
// it owns, while the allocator supplies bank and row. After a core reset a port drops the rest of a packet cut
// by the reset.
module pbuf_ingress (
    input  logic           clk,
    input  logic           reset_synced,
    input  logic           reset_early,
    input  logic           test_mode,
    input  logic           ring_reset,

    input  logic [3:0]     ing_valid,
    input  logic [3:0]     ing_last,
    input  logic [511:0]   ing_data,
    output logic [3:0]     ing_ready,

    input  logic [15:0]    owner_ahead,
    input  logic [3:0]     sure_idle,
    input  logic [3:0]     sure_taken,
    input  logic [7:0]     launch_bank,
    input  logic [31:0]    launch_row,

    output logic [3:0]     port_take,
    output logic [3:0]     group_valid,
    output logic [551:0]   group_word,

    output logic [3:0]     header_last,
    output logic [47:0]    header_pkt,
    output logic [39:0]    header_cell,
    output logic [23:0]    header_oport,

    output logic [3:0]     drop_event,
    output logic [3:0]     stall_event
);

    // Late reset
    logic late_reset;
    logic reset_late;

    always_ff @(posedge clk) begin
        late_reset <= reset_synced;
    end

    assign reset_late = test_mode ? reset_early : late_reset;

    // Port registers
    logic [3:0]   accepted;
    logic [3:0]   drop;
    logic [3:0]   packet_open;
    logic [3:0]   port_first;
    logic [3:0]   port_last;
    logic [511:0] port_data;

    assign accepted = ing_valid & ing_ready;

    always_ff @(posedge clk) begin
        if (reset_late) begin
            port_take <= '0;
            drop_event <= '0;
            stall_event <= '0;
        end else begin
            port_take <= accepted & ~drop;
            drop_event <= accepted & drop;
            stall_event <= ing_valid & ~ing_ready;
        end
    end

    always_ff @(posedge clk) begin
        port_first <= ~packet_open;
        port_last <= ing_last;
        port_data <= ing_data;
    end

    // Packet tracking across a core reset
    // packet_open survives a core reset alone, so a packet cut by the reset is dropped up to its last cell.
    // It is cleared only when the ring reset is asserted too, as at power-up.
    for (genvar port = 0; port < 4; port++) begin : g_packet
        always_ff @(posedge clk) begin
            if (reset_late && ring_reset) begin
                packet_open[port] <= 1'b0;
            end else if (accepted[port]) begin
                packet_open[port] <= !ing_last[port];
            end
        end

        always_ff @(posedge clk) begin
            if (reset_late) begin
                drop[port] <= packet_open[port] && !ring_reset;
            end else if (accepted[port] && ing_last[port]) begin
                drop[port] <= 1'b0;
            end
        end
    end

    // Header fields and counters
    logic [11:0] packet_count [4];
    logic [9:0]  cell_index [4];
    logic [5:0]  output_port [4];
    logic [5:0]  cell_port [4];

    for (genvar port = 0; port < 4; port++) begin : g_header
        assign cell_port[port] = port_first[port] ? port_data[128*port +: 6] : output_port[port];

        always_ff @(posedge clk) begin
            if (reset_late) begin
                packet_count[port] <= '0;
                cell_index[port] <= '0;
                output_port[port] <= '0;
            end else if (port_take[port]) begin
                packet_count[port] <= packet_count[port] + {11'd0, port_last[port]};
                cell_index[port] <= port_last[port] ? 10'd0 : cell_index[port] + 10'd1;
                output_port[port] <= cell_port[port];
            end
        end

        always_ff @(posedge clk) begin
            header_last[port] <= port_last[port];
            header_pkt[12*port +: 12] <= packet_count[port];
            header_cell[10*port +: 10] <= cell_index[port];
            header_oport[6*port +: 6] <= cell_port[port];
        end
    end

    // Crossbar select, one-hot owner port per group, this cycle and the next
    logic [15:0] owner_next;
    logic [15:0] owner;
    logic [3:0]  group_take;

    always_ff @(posedge clk) begin
        if (reset_late) begin
            owner_next <= 16'h8421;
            owner <= 16'h8421;
        end else begin
            owner_next <= owner_ahead;
            owner <= owner_next;
        end
    end

    for (genvar group = 0; group < 4; group++) begin : g_take
        assign group_take[group] = |(owner[4*group +: 4] & port_take);
    end

    // Ready registers
    // The allocator gives each group's sure bank for both outcomes of this cycle's grant. We pick one with the
    // take seen here, so that the take crosses no long wire on this path.
    logic [3:0] group_sure;
    logic [3:0] ready_next;

    assign group_sure = (group_take & sure_taken) | (~group_take & sure_idle);

    always_comb begin
        ready_next = '0;
        for (int group = 0; group < 4; group++) begin
            ready_next = ready_next | (owner_ahead[4*group +: 4] & {4{group_sure[group]}});
        end
    end

    always_ff @(posedge clk) begin
        if (reset_early || reset_late) begin
            ing_ready <= '0;
        end else begin
            ing_ready <= ready_next;
        end
    end

    // Crossbar and group launch registers
    for (genvar group = 0; group < 4; group++) begin : g_launch
        logic [127:0] group_data;

        always_comb begin
            group_data = '0;
            for (int port = 0; port < 4; port++) begin
                group_data = group_data | (port_data[128*port +: 128] & {128{owner[4*group + port]}});
            end
        end

        always_ff @(posedge clk) begin
            if (reset_late) begin
                group_valid[group] <= 1'b0;
            end else begin
                group_valid[group] <= group_take[group];
            end
        end

        always_ff @(posedge clk) begin
            group_word[138*group +: 138] <= {launch_bank[2*group +: 2], launch_row[8*group +: 8], group_data};
        end
    end

endmodule
