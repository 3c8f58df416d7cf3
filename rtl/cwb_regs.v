// Control, status, error and counter registers served over the ring handshake.
module cwb_regs #(
  parameter TRACKER_ENTRIES = 24
) (
  input  wire        clk,
  input  wire        rst,

  // RING HANDSHAKE
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,   // 0 for a write
  output wire [1:0]  reg_status,   // OK or ERROR

  // CORE CONTROL
  output reg         enable,
  output reg         flush_start,
  input  wire        flush_busy,
  input  wire        core_ready,

  // COUNTER EVENTS
  input  wire        ev_record,
  input  wire        ev_push,
  input  wire        ev_snoop,
  input  wire        ev_stall,

  // ERROR CAPTURE
  input  wire        err_misaligned,
  input  wire [2:0]  err_port,
  input  wire [47:0] err_addr,
  input  wire        err_link,
  input  wire [6:0]  err_link_tag
);

  localparam [7:0] TRACKER_FIELD = TRACKER_ENTRIES;

  localparam [1:0] CAUSE_MISALIGNED = 2'd1;
  localparam [1:0] CAUSE_LINK = 2'd2;

  // REQUEST SYNCHRONIZER
  wire req_sync;

  cwb_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (req_sync)
  );

  // ACCESS DECODE
  // The ring holds reg_write, reg_addr and reg_wdata while reg_req is high, so they are read here unsynchronized.
  wire       access;
  wire       mapped;
  wire [2:0] index;
  wire       write_access;
  wire       write_ctrl;
  wire       write_err_info;
  wire       write_records;
  wire       write_pushes;
  wire       write_snoops;
  wire       write_stalls;

  assign access = req_sync & ~reg_ack & core_ready;
  assign mapped = reg_addr[7:5] == 3'd0;
  assign index = reg_addr[4:2];
  assign write_access = access & reg_write & mapped;
  assign write_ctrl = write_access & (index == 3'd0);
  assign write_err_info = write_access & (index == 3'd2);
  assign write_records = write_access & (index == 3'd4);
  assign write_pushes = write_access & (index == 3'd5);
  assign write_snoops = write_access & (index == 3'd6);
  assign write_stalls = write_access & (index == 3'd7);

  // CTRL
  always @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
      flush_start <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= reg_wdata[0];
      end
      flush_start <= write_ctrl & reg_wdata[1] & ~flush_busy;
    end
  end

  // ERR_INFO AND ERR_ADDR
  reg        err_valid;
  reg  [1:0] err_cause;
  reg  [2:0] err_port_reg;
  reg [15:0] err_addr_high;
  reg [31:0] err_addr_low;
  wire       err_clear;
  wire       err_capture;

  assign err_clear = write_err_info & reg_wdata[31];
  assign err_capture = (err_misaligned | err_link) & (~err_valid | err_clear);

  always @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_cause <= 2'd0;
      err_port_reg <= 3'd0;
      err_addr_high <= 16'd0;
      err_addr_low <= 32'd0;
    end else if (err_capture) begin
      err_valid <= 1'b1;
      if (err_misaligned) begin
        err_cause <= CAUSE_MISALIGNED;
        err_port_reg <= err_port;
        err_addr_high <= err_addr[47:32];
        err_addr_low <= err_addr[31:0];
      end else begin
        err_cause <= CAUSE_LINK;
        err_port_reg <= 3'd0;
        err_addr_high <= 16'd0;
        err_addr_low <= {25'd0, err_link_tag};
      end
    end else if (err_clear) begin
      err_valid <= 1'b0;
    end
  end

  // COUNTERS
  reg [31:0] record_count;
  reg [31:0] push_count;
  reg [31:0] snoop_count;
  reg [31:0] stall_count;

  always @(posedge clk) begin
    if (rst | write_records) begin
      record_count <= 32'd0;
    end else if (ev_record) begin
      record_count <= record_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (rst | write_pushes) begin
      push_count <= 32'd0;
    end else if (ev_push) begin
      push_count <= push_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (rst | write_snoops) begin
      snoop_count <= 32'd0;
    end else if (ev_snoop) begin
      snoop_count <= snoop_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (rst | write_stalls) begin
      stall_count <= 32'd0;
    end else if (ev_stall) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // READ DATA
  reg [31:0] read_value;

  always @* begin
    case (index)
      3'd0: read_value = {30'd0, flush_busy, enable};
      3'd1: read_value = {16'd0, TRACKER_FIELD, 5'd0, err_valid, flush_busy, core_ready};
      3'd2: read_value = {err_valid, 1'b0, err_cause, 1'b0, err_port_reg, 8'd0, err_addr_high};
      3'd3: read_value = err_addr_low;
      3'd4: read_value = record_count;
      3'd5: read_value = push_count;
      3'd6: read_value = snoop_count;
      default: read_value = stall_count;
    endcase
  end

  // HANDSHAKE
  reg status_error;

  always @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (~req_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // reg_rdata and reg_status have no reset, so a core reset never changes an answer the ring may still sample.
  always @(posedge clk) begin
    if (access) begin
      reg_rdata <= (reg_write | ~mapped) ? 32'd0 : read_value;
      status_error <= ~mapped;
    end
  end

  assign reg_status = {status_error, 1'b0};

endmodule
