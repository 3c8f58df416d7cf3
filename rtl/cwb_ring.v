// Register ring node that forwards packets and passes its own requests to the core.
module cwb_ring (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire [3:0]  ring_node_id,

  // RING
  input  wire        ring_in_valid,
  output wire        ring_in_ready,
  input  wire [47:0] ring_in,
  output reg         ring_out_valid,
  input  wire        ring_out_ready,
  output reg  [47:0] ring_out,

  // CORE HANDSHAKE
  output reg         reg_req,
  output reg         reg_write,
  output reg  [7:0]  reg_addr,
  output reg  [31:0] reg_wdata,   // holds the response data once reg_req has dropped
  input  wire        reg_ack,
  input  wire [31:0] reg_rdata,
  input  wire [1:0]  reg_status,
  input  wire        core_ready
);

  localparam [1:0] STATUS_NOT_READY = 2'd1;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_ISSUE = 2'd1;
  localparam [1:0] STATE_WAIT_ACK = 2'd2;
  localparam [1:0] STATE_RESPOND = 2'd3;

  // CORE SIGNAL SYNCHRONIZERS
  wire ack_sync;
  wire ready_sync;

  cwb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (reg_ack),
    .q   (ack_sync)
  );

  cwb_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // INPUT DECODE
  reg  [1:0] state;
  reg  [1:0] state_next;
  reg        skid_valid;
  reg        skid_valid_next;
  reg [47:0] skid_packet;
  reg  [1:0] response_status;
  wire       take;
  wire       take_own;
  wire       take_forward;
  wire       out_free;
  wire       send_response;
  wire       complete;
  wire       abort;
  wire [47:0] response;

  reg         ring_in_ready_q;

  // PORT READY
  // The ready flop is computed an edge ahead, so the synchronized reset masks it to keep the port
  // closed at the edge at which the reset first clears the logic behind it.
  assign ring_in_ready = ring_in_ready_q & ~ring_rst;

  assign take = ring_in_valid & ring_in_ready;
  assign take_own = take & ~ring_in[43] & (ring_in[47:44] == ring_node_id);
  assign take_forward = take & ~take_own;
  assign out_free = ~ring_out_valid | ring_out_ready;

  // The skid register is empty in STATE_RESPOND, because ring_in_ready is low from the own request on.
  assign send_response = (state == STATE_RESPOND) & out_free;
  assign response = {ring_node_id, 1'b1, reg_write, response_status, reg_addr, reg_wdata};

  // OWN REQUEST
  // A request waits in STATE_ISSUE until the acknowledge of an aborted one has fallen.
  always @* begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (take_own) begin
          state_next = STATE_ISSUE;
        end
      end
      STATE_ISSUE: begin
        if (abort) begin
          state_next = STATE_RESPOND;
        end else if (~ack_sync) begin
          state_next = STATE_WAIT_ACK;
        end
      end
      STATE_WAIT_ACK: begin
        if (complete | abort) begin
          state_next = STATE_RESPOND;
        end
      end
      default: begin
        if (out_free) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= STATE_IDLE;
      reg_req <= 1'b0;
    end else begin
      state <= state_next;
      reg_req <= state_next == STATE_WAIT_ACK;
    end
  end

  assign complete = (state == STATE_WAIT_ACK) & ack_sync;
  assign abort = ((state == STATE_ISSUE) | ((state == STATE_WAIT_ACK) & ~ack_sync)) & ~ready_sync;

  always @(posedge ring_clk) begin
    if (take_own) begin
      reg_write <= ring_in[42];
      reg_addr <= ring_in[39:32];
      reg_wdata <= ring_in[31:0];
    end else if (complete) begin
      reg_wdata <= reg_rdata;
    end else if (abort) begin
      reg_wdata <= 32'd0;
    end
    if (complete) begin
      response_status <= reg_status;
    end else if (abort) begin
      response_status <= STATUS_NOT_READY;
    end
  end

  // FORWARDING AND RESPONSE OUTPUT
  always @* begin
    if (skid_valid) begin
      skid_valid_next = ~out_free;
    end else begin
      skid_valid_next = take_forward & ~out_free;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ring_in_ready_q <= 1'b0;
    end else begin
      if (out_free) begin
        ring_out_valid <= skid_valid | take_forward | send_response;
      end
      skid_valid <= skid_valid_next;
      ring_in_ready_q <= ~skid_valid_next & (state_next == STATE_IDLE);
    end
  end

  always @(posedge ring_clk) begin
    if (out_free) begin
      if (skid_valid) begin
        ring_out <= skid_packet;
      end else if (take_forward) begin
        ring_out <= ring_in;
      end else begin
        ring_out <= response;
      end
    end
    if (take_forward & ~out_free) begin
      skid_packet <= ring_in;
    end
  end

endmodule
