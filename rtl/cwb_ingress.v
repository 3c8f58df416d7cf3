// Record ingress with a two-entry skid buffer on each engine port and a round-robin arbiter.
module cwb_ingress (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire          enable,
  input  wire          core_ready,
  input  wire          flush_busy,

  // ENGINE PORTS
  input  wire [7:0]    eng_valid,
  output wire [7:0]    eng_ready,
  input  wire [383:0]  eng_addr,
  input  wire [1023:0] eng_record,

  // PIPELINE HEAD
  output reg           rec_valid,
  input  wire          rec_ready,
  output reg  [2:0]    rec_port,
  output reg  [47:0]   rec_addr,
  output reg  [127:0]  rec_data,

  // ERRORS AND EVENTS
  output reg           err_misaligned,   // one cycle, with err_port and err_addr
  output wire [2:0]    err_port,
  output wire [47:0]   err_addr,
  output reg           stall_cycle       // one cycle after the stall
);

  integer i;
  integer j;

  // SKID BUFFER CONTROL
  reg  [7:0] entry0_valid;
  reg  [7:0] entry1_valid;
  reg  [7:0] write_ptr;
  reg  [7:0] read_ptr;
  wire [7:0] port_push;
  wire [7:0] port_pop;
  wire [7:0] entry0_valid_next;
  wire [7:0] entry1_valid_next;
  wire       port_open;

  reg  [7:0] eng_ready_q;

  // PORT READY
  // The ready flop is computed an edge ahead, so the synchronized reset masks it to keep the port
  // closed at the edge at which the reset first clears the logic behind it.
  assign eng_ready = eng_ready_q & {8{~rst}};

  assign port_push = eng_valid & eng_ready;
  assign entry0_valid_next = (entry0_valid & ~(port_pop & ~read_ptr)) | (port_push & ~write_ptr);
  assign entry1_valid_next = (entry1_valid & ~(port_pop & read_ptr)) | (port_push & write_ptr);
  assign port_open = enable & core_ready & ~flush_busy;

  always @(posedge clk) begin
    if (rst) begin
      entry0_valid <= 8'd0;
      entry1_valid <= 8'd0;
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      eng_ready_q <= 8'd0;
    end else begin
      entry0_valid <= entry0_valid_next;
      entry1_valid <= entry1_valid_next;
      write_ptr <= write_ptr ^ port_push;
      read_ptr <= read_ptr ^ port_pop;
      eng_ready_q <= {8{port_open}} & ~(entry0_valid_next & entry1_valid_next);
    end
  end

  // SKID BUFFER DATA
  wire [383:0]  entry0_addr;
  wire [1023:0] entry0_record;
  wire [383:0]  entry1_addr;
  wire [1023:0] entry1_record;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_port
      wire        load0;
      wire        load1;
      wire        gclk0;
      wire        gclk1;
      reg [47:0]  addr0;
      reg [127:0] record0;
      reg [47:0]  addr1;
      reg [127:0] record1;

      assign load0 = port_push[p] & ~write_ptr[p];
      assign load1 = port_push[p] & write_ptr[p];

      cwb_icg u_gate0 (
        .clk     (clk),
        .en      (load0),
        .scan_en (scan_en),
        .gclk    (gclk0)
      );

      cwb_icg u_gate1 (
        .clk     (clk),
        .en      (load1),
        .scan_en (scan_en),
        .gclk    (gclk1)
      );

      always @(posedge gclk0) begin
        addr0 <= eng_addr[48*p +: 48];
        record0 <= eng_record[128*p +: 128];
      end

      always @(posedge gclk1) begin
        addr1 <= eng_addr[48*p +: 48];
        record1 <= eng_record[128*p +: 128];
      end

      assign entry0_addr[48*p +: 48] = addr0;
      assign entry0_record[128*p +: 128] = record0;
      assign entry1_addr[48*p +: 48] = addr1;
      assign entry1_record[128*p +: 128] = record1;
    end
  endgenerate

  // ROUND-ROBIN ARBITER
  // priority_mask marks the ports after the last one served; they go first.
  wire [7:0] request;
  wire [7:0] masked_request;
  wire [7:0] candidates;
  reg  [7:1] priority_mask;
  reg  [7:0] grant;
  reg  [7:1] mask_next;
  reg        lower_found;
  wire       out_free;
  wire       issue;

  assign request = entry0_valid | entry1_valid;
  assign masked_request = request & {priority_mask, 1'b0};
  assign candidates = (|masked_request) ? masked_request : request;
  assign out_free = ~rec_valid | rec_ready;
  assign issue = out_free & (|request);
  assign port_pop = grant & {8{out_free}};

  always @* begin
    grant[0] = candidates[0];
    lower_found = candidates[0];
    for (i = 1; i < 8; i = i + 1) begin
      grant[i] = candidates[i] & ~lower_found;
      mask_next[i] = lower_found;
      lower_found = lower_found | candidates[i];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      priority_mask <= 7'd0;
    end else if (issue) begin
      priority_mask <= mask_next;
    end
  end

  // GRANTED RECORD SELECT
  // One-hot select over all sixteen entries, so each bit is a single AND-OR level.
  wire [7:0]  select0;
  wire [7:0]  select1;
  reg [2:0]   select_port;
  reg [47:0]  select_addr;
  reg [127:0] select_record;
  wire        select_misaligned;

  assign select0 = grant & ~read_ptr;
  assign select1 = grant & read_ptr;

  always @* begin
    select_port = 3'd0;
    select_addr = 48'd0;
    select_record = 128'd0;
    for (j = 0; j < 8; j = j + 1) begin
      select_port = select_port | ({3{grant[j]}} & j[2:0]);
      select_addr = select_addr | ({48{select0[j]}} & entry0_addr[48*j +: 48]) | ({48{select1[j]}} & entry1_addr[48*j +: 48]);
      select_record = select_record | ({128{select0[j]}} & entry0_record[128*j +: 128]) | ({128{select1[j]}} & entry1_record[128*j +: 128]);
    end
  end

  assign select_misaligned = |select_addr[3:0];

  // OUTPUT REGISTERS
  // A misaligned record takes the output slot for one cycle with rec_valid low.
  always @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      err_misaligned <= 1'b0;
    end else begin
      if (out_free) begin
        rec_valid <= issue & ~select_misaligned;
      end
      err_misaligned <= issue & select_misaligned;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      rec_port <= select_port;
      rec_addr <= select_addr;
      rec_data <= select_record;
    end
  end

  assign err_port = rec_port;
  assign err_addr = rec_addr;

  // STALL EVENT
  always @(posedge clk) begin
    if (rst) begin
      stall_cycle <= 1'b0;
    end else begin
      stall_cycle <= |(eng_valid & ~eng_ready);
    end
  end

endmodule
