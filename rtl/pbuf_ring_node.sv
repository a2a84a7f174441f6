// Register ring node of the slice, in the ring_clk domain.
// Each word is captured by the input register and leaves from the output register one cycle later. A command
// with hop zero is for this slice and is answered in its own slot, and every other word passes on with its hop
// count one lower. We keep BANK_MASK here, and get the core's status through a request and acknowledge
// handshake, copying the core's held data once the synchronized acknowledge is seen.
module pbuf_ring_node (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic [15:0] bank_mask,
  output logic        snapshot_request,
  output logic        snapshot_clear,
  input  logic        snapshot_acknowledge,
  input  logic [64:0] snapshot_data
);

  // Command and response codes
  localparam logic [3:0] COMMAND_READ = 4'h1;
  localparam logic [3:0] COMMAND_WRITE = 4'h2;
  localparam logic [3:0] COMMAND_SNAPSHOT = 4'h3;
  localparam logic [3:0] COMMAND_SNAPSHOT_CLEAR = 4'h4;
  localparam logic [3:0] RESPONSE_FLAG = 4'h8;
  localparam logic [3:0] RESPONSE_BUSY = 4'hE;
  localparam logic [3:0] RESPONSE_ERROR = 4'hF;

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_BANK_MASK = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_STICKY = 8'h10;
  localparam logic [7:0] ADDRESS_DROPS = 8'h11;
  localparam logic [7:0] ADDRESS_STALLS = 8'h12;

  localparam logic [31:0] ID_VALUE = 32'h5042_5546;

  // Input register
  logic        input_valid;
  logic [47:0] input_word;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_word <= ring_in_data;
  end

  // Word fields
  logic [3:0]  command;
  logic [3:0]  hop;
  logic [7:0]  address;
  logic [31:0] data;
  logic [3:0]  hop_next;
  logic        for_this_node;

  assign command = input_word[47:44];
  assign hop = input_word[43:40];
  assign address = input_word[39:32];
  assign data = input_word[31:0];

  assign hop_next = (hop == 4'd0) ? 4'd0 : hop - 4'd1;
  assign for_this_node = input_valid && !command[3] && hop == 4'd0;

  // Snapshot handshake state
  logic acknowledge_synced;
  logic snapshot_done;
  logic busy;
  logic snapshot_copy;
  logic [31:0] status_word;

  pbuf_sync #(
    .WIDTH (1)
  ) acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (snapshot_acknowledge),
    .data_out (acknowledge_synced)
  );

  // We stay busy until the acknowledge has fallen again, so a new request never meets the old acknowledge.
  assign busy = snapshot_request || acknowledge_synced;
  assign snapshot_copy = snapshot_request && acknowledge_synced;
  assign status_word = {30'd0, snapshot_done, busy};

  // Snapshot registers
  logic        snapshot_sticky;
  logic [31:0] snapshot_drops;
  logic [31:0] snapshot_stalls;

  // Register read
  logic        read_known;
  logic [31:0] read_value;

  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_BANK_MASK: read_value = {16'd0, bank_mask};
      ADDRESS_STATUS: read_value = status_word;
      ADDRESS_STICKY: read_value = {31'd0, snapshot_sticky};
      ADDRESS_DROPS: read_value = snapshot_drops;
      ADDRESS_STALLS: read_value = snapshot_stalls;
      default: read_known = 1'b0;
    endcase
  end

  // Answer to a command
  logic [3:0]  response_code;
  logic [31:0] response_data;
  logic        write_mask;
  logic        snapshot_start;

  // The answer to an accepted snapshot carries STATUS as it reads from the next cycle, with busy set.
  always_comb begin
    response_code = RESPONSE_ERROR;
    response_data = 32'd0;
    write_mask = 1'b0;
    snapshot_start = 1'b0;
    case (command)
      COMMAND_READ: begin
        if (read_known) begin
          response_code = COMMAND_READ | RESPONSE_FLAG;
          response_data = read_value;
        end
      end
      COMMAND_WRITE: begin
        if (address == ADDRESS_BANK_MASK) begin
          response_code = COMMAND_WRITE | RESPONSE_FLAG;
          response_data = {16'd0, data[15:0]};
          write_mask = 1'b1;
        end
      end
      COMMAND_SNAPSHOT, COMMAND_SNAPSHOT_CLEAR: begin
        if (busy) begin
          response_code = RESPONSE_BUSY;
          response_data = status_word;
        end
        else begin
          response_code = command | RESPONSE_FLAG;
          response_data = {30'd0, snapshot_done, 1'b1};
          snapshot_start = 1'b1;
        end
      end
      default: response_code = RESPONSE_ERROR;
    endcase
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end
    else begin
      ring_out_valid <= input_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (for_this_node) begin
      ring_out_data <= {response_code, 4'd0, address, response_data};
    end
    else begin
      ring_out_data <= {command, hop_next, address, data};
    end
  end

  // Configuration
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      bank_mask <= 16'd0;
    end
    else if (for_this_node && write_mask) begin
      bank_mask <= data[15:0];
    end
  end

  // Snapshot request
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      snapshot_request <= 1'b0;
    end
    else if (for_this_node && snapshot_start) begin
      snapshot_request <= 1'b1;
    end
    else if (acknowledge_synced) begin
      snapshot_request <= 1'b0;
    end
  end

  // The clear flag has no reset and changes only as a request starts, so the core can take it without its
  // own synchronizer while it sees the request high.
  always_ff @(posedge ring_clk) begin
    if (for_this_node && snapshot_start) begin
      snapshot_clear <= command == COMMAND_SNAPSHOT_CLEAR;
    end
  end

  // Snapshot copy, layout {stalls[31:0], drops[31:0], lane conflict}
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      snapshot_sticky <= 1'b0;
      snapshot_drops <= 32'd0;
      snapshot_stalls <= 32'd0;
    end
    else if (snapshot_copy) begin
      snapshot_sticky <= snapshot_data[0];
      snapshot_drops <= snapshot_data[32:1];
      snapshot_stalls <= snapshot_data[64:33];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      snapshot_done <= 1'b0;
    end
    else if (snapshot_copy) begin
      snapshot_done <= 1'b1;
    end
  end

endmodule
