// Chuzhou-PBUF shared packet buffer slice, core top level
module pbuf #(
    parameter int DEFER_DEPTH = 3
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           ring_clk,
    input  logic           ring_rst_n,
    input  logic           scan_en,
    input  logic           test_mode,
    input  logic [15:0]    scan_in,
    output logic [15:0]    scan_out,

    input  logic [3:0]     ing_valid,
    input  logic [3:0]     ing_last,
    output logic [3:0]     ing_ready,
    input  logic [511:0]   ing_data,

    output logic [3:0]     egr_valid,
    output logic [511:0]   egr_data,

    input  logic [15:0]    qm_free_valid,
    output logic [15:0]    qm_free_ready,
    input  logic [127:0]   qm_free_row,

    input  logic [3:0]     qm_rd_valid,
    input  logic [15:0]    qm_rd_bank,
    input  logic [31:0]    qm_rd_row,

    output logic [3:0]     qm_hdl_valid,
    output logic [3:0]     qm_hdl_last,
    output logic [15:0]    qm_hdl_bank,
    output logic [31:0]    qm_hdl_row,
    output logic [47:0]    qm_hdl_pkt,
    output logic [39:0]    qm_hdl_cell,
    output logic [23:0]    qm_hdl_oport,

    input  logic           ring_in_valid,
    input  logic [47:0]    ring_in_data,
    output logic           ring_out_valid,
    output logic [47:0]    ring_out_data
);

    localparam int GROUP_WORD = 138;
    localparam int LANE_WORD = 12;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Resets
    // Every unit delays reset_synced through a late_reset register of its own, so that each late reset tree stays
    // inside its unit. The synchronizer's own late output is left to the checks.
    logic reset_synced;
    logic reset_early;
    logic reset_late;
    logic [1:0] ring_reset_unused;
    logic ring_reset;
    logic ring_reset_n_core;
    logic ring_reset_core;

    pbuf_reset_sync u_core_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .reset_late   (reset_late)
    );

    pbuf_reset_sync u_ring_reset (
        .clk          (ring_clk),
        .reset_n      (ring_rst_n),
        .test_mode    (test_mode),
        .reset_synced (ring_reset_unused[0]),
        .reset_early  (ring_reset_unused[1]),
        .reset_late   (ring_reset)
    );

    // The ring reset seen from the core clears packet_open at power-up
    pbuf_sync #(.WIDTH(1)) u_ring_reset_core (
        .clk      (clk),
        .data_in  (ring_rst_n),
        .data_out (ring_reset_n_core)
    );

    assign ring_reset_core = !ring_reset_n_core;

    // Ring node and status
    logic [15:0] bank_mask_ring;
    logic [15:0] bank_mask;
    logic [3:0]  drop_event;
    logic [3:0]  stall_event;
    logic        conflict_event;
    logic        snapshot_request;
    logic        snapshot_clear;
    logic        snapshot_acknowledge;
    logic [64:0] snapshot_data;

    pbuf_ring_node u_ring_node (
        .ring_clk             (ring_clk),
        .reset                (ring_reset),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data),
        .bank_mask            (bank_mask_ring),
        .snapshot_request     (snapshot_request),
        .snapshot_clear       (snapshot_clear),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot_data        (snapshot_data)
    );

    pbuf_status u_status (
        .clk                  (clk),
        .reset_synced         (reset_synced),
        .reset_early          (reset_early),
        .test_mode            (test_mode),
        .lane_conflict        (conflict_event),
        .drop_event           (drop_event),
        .stall_event          (stall_event),
        .bank_mask_ring       (bank_mask_ring),
        .bank_mask            (bank_mask),
        .snapshot_request     (snapshot_request),
        .snapshot_clear       (snapshot_clear),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot_data        (snapshot_data)
    );

    // Ingress
    logic [15:0]             owner_ahead;
    logic [3:0]              sure_idle;
    logic [3:0]              sure_taken;
    logic [3:0]              port_take;
    logic [7:0]              launch_bank;
    logic [31:0]             launch_row;
    logic [3:0]              group_valid;
    logic [4*GROUP_WORD-1:0] group_word;
    logic [3:0]              header_last;
    logic [47:0]             header_pkt;
    logic [39:0]             header_cell;
    logic [23:0]             header_oport;

    pbuf_ingress u_ingress (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .ring_reset   (ring_reset_core),
        .ing_valid    (ing_valid),
        .ing_last     (ing_last),
        .ing_data     (ing_data),
        .ing_ready    (ing_ready),
        .owner_ahead  (owner_ahead),
        .sure_idle    (sure_idle),
        .sure_taken   (sure_taken),
        .launch_bank  (launch_bank),
        .launch_row   (launch_row),
        .port_take    (port_take),
        .group_valid  (group_valid),
        .group_word   (group_word),
        .header_last  (header_last),
        .header_pkt   (header_pkt),
        .header_cell  (header_cell),
        .header_oport (header_oport),
        .drop_event   (drop_event),
        .stall_event  (stall_event)
    );

    // Allocator
    logic [15:0] bank_read;
    logic [15:0] grant_bank;
    logic [31:0] grant_row;
    logic [31:0] model_occupancy;

    pbuf_alloc #(.DEFER_DEPTH(DEFER_DEPTH)) u_alloc (
        .clk           (clk),
        .reset_synced  (reset_synced),
        .reset_early   (reset_early),
        .test_mode     (test_mode),
        .qm_free_valid (qm_free_valid),
        .qm_free_row   (qm_free_row),
        .qm_free_ready (qm_free_ready),
        .bank_mask     (bank_mask),
        .bank_read     (bank_read),
        .port_take     (port_take),
        .owner_ahead   (owner_ahead),
        .sure_idle     (sure_idle),
        .sure_taken    (sure_taken),
        .launch_bank   (launch_bank),
        .launch_row    (launch_row),
        .grant_bank    (grant_bank),
        .grant_row     (grant_row),
        .occupancy     (model_occupancy)
    );

    // Handle unit
    pbuf_handle u_handle (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .port_take    (port_take),
        .grant_bank   (grant_bank),
        .grant_row    (grant_row),
        .header_last  (header_last),
        .header_pkt   (header_pkt),
        .header_cell  (header_cell),
        .header_oport (header_oport),
        .qm_hdl_valid (qm_hdl_valid),
        .qm_hdl_last  (qm_hdl_last),
        .qm_hdl_bank  (qm_hdl_bank),
        .qm_hdl_row   (qm_hdl_row),
        .qm_hdl_pkt   (qm_hdl_pkt),
        .qm_hdl_cell  (qm_hdl_cell),
        .qm_hdl_oport (qm_hdl_oport)
    );

    // Read request unit and its station
    logic [3:0]             request_valid;
    logic [4*LANE_WORD-1:0] request_word;
    logic [3:0]             station_request_valid;
    logic [4*LANE_WORD-1:0] station_request_word;

    pbuf_rdreq u_rdreq (
        .clk            (clk),
        .reset_synced   (reset_synced),
        .reset_early    (reset_early),
        .test_mode      (test_mode),
        .qm_rd_valid    (qm_rd_valid),
        .qm_rd_bank     (qm_rd_bank),
        .qm_rd_row      (qm_rd_row),
        .bank_read      (bank_read),
        .request_valid  (request_valid),
        .request_word   (request_word),
        .conflict_event (conflict_event)
    );

    pbuf_stage #(
        .VALID_WIDTH (4),
        .DATA_WIDTH  (4 * LANE_WORD)
    ) u_request_station (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (request_valid),
        .in_data      (request_word),
        .out_valid    (station_request_valid),
        .out_data     (station_request_word)
    );

    // Ingress stations
    logic [3:0]              station_group_valid;
    logic [4*GROUP_WORD-1:0] station_group_word;

    pbuf_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (GROUP_WORD)
    ) u_ingress_station_g0 (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (group_valid[0]),
        .in_data      (group_word[0*GROUP_WORD +: GROUP_WORD]),
        .out_valid    (station_group_valid[0]),
        .out_data     (station_group_word[0*GROUP_WORD +: GROUP_WORD])
    );

    pbuf_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (GROUP_WORD)
    ) u_ingress_station_g1 (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (group_valid[1]),
        .in_data      (group_word[1*GROUP_WORD +: GROUP_WORD]),
        .out_valid    (station_group_valid[1]),
        .out_data     (station_group_word[1*GROUP_WORD +: GROUP_WORD])
    );

    pbuf_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (GROUP_WORD)
    ) u_ingress_station_g2 (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (group_valid[2]),
        .in_data      (group_word[2*GROUP_WORD +: GROUP_WORD]),
        .out_valid    (station_group_valid[2]),
        .out_data     (station_group_word[2*GROUP_WORD +: GROUP_WORD])
    );

    pbuf_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (GROUP_WORD)
    ) u_ingress_station_g3 (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (group_valid[3]),
        .in_data      (group_word[3*GROUP_WORD +: GROUP_WORD]),
        .out_valid    (station_group_valid[3]),
        .out_data     (station_group_word[3*GROUP_WORD +: GROUP_WORD])
    );

    // Bank tiles
    // Lane outputs run west to east through the tiles, each ORing its own onto those of its neighbour, so the
    // merge is spread over the tile channels and tile 3 feeds the egress stations.
    logic [19:0]   tile_lane_valid;
    logic [2559:0] tile_lane_data;
    logic [31:0]   tile_occupancy;

    assign tile_lane_valid[3:0] = '0;
    assign tile_lane_data[511:0] = '0;

    pbuf_tile #(
        .GROUP       (0),
        .DEFER_DEPTH (DEFER_DEPTH)
    ) u_tile_0 (
        .clk           (clk),
        .reset_synced  (reset_synced),
        .reset_early   (reset_early),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .arrival_valid (station_group_valid[0]),
        .arrival_word  (station_group_word[0*GROUP_WORD +: GROUP_WORD]),
        .request_valid (station_request_valid),
        .request_word  (station_request_word),
        .lane_in_valid (tile_lane_valid[0*4 +: 4]),
        .lane_in_data  (tile_lane_data[0*512 +: 512]),
        .lane_valid    (tile_lane_valid[1*4 +: 4]),
        .lane_data     (tile_lane_data[1*512 +: 512]),
        .occupancy     (tile_occupancy[0*8 +: 8])
    );

    pbuf_tile #(
        .GROUP       (1),
        .DEFER_DEPTH (DEFER_DEPTH)
    ) u_tile_1 (
        .clk           (clk),
        .reset_synced  (reset_synced),
        .reset_early   (reset_early),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .arrival_valid (station_group_valid[1]),
        .arrival_word  (station_group_word[1*GROUP_WORD +: GROUP_WORD]),
        .request_valid (station_request_valid),
        .request_word  (station_request_word),
        .lane_in_valid (tile_lane_valid[1*4 +: 4]),
        .lane_in_data  (tile_lane_data[1*512 +: 512]),
        .lane_valid    (tile_lane_valid[2*4 +: 4]),
        .lane_data     (tile_lane_data[2*512 +: 512]),
        .occupancy     (tile_occupancy[1*8 +: 8])
    );

    pbuf_tile #(
        .GROUP       (2),
        .DEFER_DEPTH (DEFER_DEPTH)
    ) u_tile_2 (
        .clk           (clk),
        .reset_synced  (reset_synced),
        .reset_early   (reset_early),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .arrival_valid (station_group_valid[2]),
        .arrival_word  (station_group_word[2*GROUP_WORD +: GROUP_WORD]),
        .request_valid (station_request_valid),
        .request_word  (station_request_word),
        .lane_in_valid (tile_lane_valid[2*4 +: 4]),
        .lane_in_data  (tile_lane_data[2*512 +: 512]),
        .lane_valid    (tile_lane_valid[3*4 +: 4]),
        .lane_data     (tile_lane_data[3*512 +: 512]),
        .occupancy     (tile_occupancy[2*8 +: 8])
    );

    pbuf_tile #(
        .GROUP       (3),
        .DEFER_DEPTH (DEFER_DEPTH)
    ) u_tile_3 (
        .clk           (clk),
        .reset_synced  (reset_synced),
        .reset_early   (reset_early),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .arrival_valid (station_group_valid[3]),
        .arrival_word  (station_group_word[3*GROUP_WORD +: GROUP_WORD]),
        .request_valid (station_request_valid),
        .request_word  (station_request_word),
        .lane_in_valid (tile_lane_valid[3*4 +: 4]),
        .lane_in_data  (tile_lane_data[3*512 +: 512]),
        .lane_valid    (tile_lane_valid[4*4 +: 4]),
        .lane_data     (tile_lane_data[4*512 +: 512]),
        .occupancy     (tile_occupancy[3*8 +: 8])
    );

    // Egress stations
    logic [3:0]   station_lane_valid;
    logic [511:0] station_lane_data;

    pbuf_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (128)
    ) u_egress_station_l0 (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (tile_lane_valid[16 + 0]),
        .in_data      (tile_lane_data[2048 + 0*128 +: 128]),
        .out_valid    (station_lane_valid[0]),
        .out_data     (station_lane_data[0*128 +: 128])
    );

    pbuf_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (128)
    ) u_egress_station_l1 (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (tile_lane_valid[16 + 1]),
        .in_data      (tile_lane_data[2048 + 1*128 +: 128]),
        .out_valid    (station_lane_valid[1]),
        .out_data     (station_lane_data[1*128 +: 128])
    );

    pbuf_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (128)
    ) u_egress_station_l2 (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (tile_lane_valid[16 + 2]),
        .in_data      (tile_lane_data[2048 + 2*128 +: 128]),
        .out_valid    (station_lane_valid[2]),
        .out_data     (station_lane_data[2*128 +: 128])
    );

    pbuf_stage #(
        .VALID_WIDTH (1),
        .DATA_WIDTH  (128)
    ) u_egress_station_l3 (
        .clk          (clk),
        .reset_synced (reset_synced),
        .reset_early  (reset_early),
        .test_mode    (test_mode),
        .in_valid     (tile_lane_valid[16 + 3]),
        .in_data      (tile_lane_data[2048 + 3*128 +: 128]),
        .out_valid    (station_lane_valid[3]),
        .out_data     (station_lane_data[3*128 +: 128])
    );

    // Egress output registers
    pbuf_egress u_egress (
        .clk           (clk),
        .reset_synced  (reset_synced),
        .reset_early   (reset_early),
        .test_mode     (test_mode),
        .station_valid (station_lane_valid),
        .station_data  (station_lane_data),
        .egr_valid     (egr_valid),
        .egr_data      (egr_data)
    );

    // Checks
    // Every check waits for a known low reset, because the reset is unknown until its synchronizer has filled.
    // A cell taken at edge a leaves its handle at edge a+2, and every handle has its cell. Both checks look two
    // edges back, so those edges must be out of reset too: a reset of one edge voids the cells taken just before it.
    handle_latency: assert property (@(posedge clk) disable iff (reset_late !== 1'b0)
        $past(reset_late, 1) === 1'b0 && $past(reset_late, 2) === 1'b0 |-> qm_hdl_valid == $past(port_take, 2));

    // The model counter holds in cycle c the occupancy that the queue has after edge c+2.
    for (genvar bank = 0; bank < 16; bank++) begin : g_occupancy_check
        occupancy_model: assert property (@(posedge clk) disable iff (reset_late !== 1'b0)
            $past(reset_late, 1) === 1'b0 && $past(reset_late, 2) === 1'b0
            |-> tile_occupancy[2*bank +: 2] == $past(model_occupancy[2*bank +: 2], 2));
    end

endmodule
