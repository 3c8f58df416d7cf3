// Link channel registers with request and line-read arbitration.
module cwb_link (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         core_ready,

  // LINK PINS
  output reg          link_req_valid,
  input  wire         link_req_ready,
  output reg  [1:0]   link_req_opcode,
  output reg  [41:0]  link_req_line,
  output reg  [6:0]   link_req_tag,
  input  wire         link_rsp_valid,
  output wire         link_rsp_ready,
  input  wire [1:0]   link_rsp_opcode,
  input  wire [6:0]   link_rsp_tag,
  input  wire         link_rdata_valid,
  output wire         link_rdata_ready,
  input  wire [511:0] link_rdata,
  input  wire [6:0]   link_rdata_tag,
  output reg          link_wdata_valid,
  input  wire         link_wdata_ready,
  output reg  [511:0] link_wdata,
  output reg  [6:0]   link_wdata_tag,
  output reg          link_wdata_snoop,
  output reg          link_wdata_bogus,

  // REQUESTS FROM THE TRACKER
  input  wire         own_req_valid,
  input  wire [5:0]   own_req_index,
  input  wire [41:0]  own_req_line,
  output wire         own_req_take,
  input  wire         push_req_valid,
  input  wire [5:0]   push_req_index,
  input  wire [41:0]  push_req_line,
  output wire         push_req_take,
  input  wire         own_room,

  // RESPONSES TO THE TRACKER
  output reg          rsp_valid,
  output reg  [1:0]   rsp_opcode,
  output reg  [6:0]   rsp_tag,

  // READ DATA AND FILL DATA
  output reg  [6:0]   rdata_tag,
  output wire         rdata_held,         // the pin register holds a line
  output wire         rdata_move,         // the read data moves into the fill register
  output reg  [511:0] fill_data,
  input  wire         fill_valid,
  input  wire         fill_done,

  // PUSH DATA
  input  wire         pull_valid,
  input  wire [5:0]   pull_index,
  input  wire         pull_pair,
  input  wire [7:0]   pull_row,
  input  wire         pull_bogus,
  output wire         pull_take,
  input  wire         snoop_push,         // from P3: a snoop takes the line of this push entry
  input  wire [5:0]   snoop_push_index,
  output wire         push_sent,          // write data of a push transferred in this cycle
  output wire [5:0]   push_sent_index,

  // SNOOP DATA
  input  wire         snoop_read_valid,   // from P4
  input  wire         snoop_read_pair,
  input  wire [7:0]   snoop_read_row,
  input  wire [6:0]   snoop_read_id,
  output wire [39:0]  snoop_pending,      // {valid, pair, row} of each queued snoop read
  output wire         snoop_read_start,   // the head snoop read leaves the queue

  // LINE READ
  output reg          read_valid,
  output reg          read_pair,
  output reg  [7:0]   read_row,
  input  wire [1:0]   read_ok,
  input  wire [511:0] read_data,
  output reg          read_waiting,

  output wire         ev_push
);

  localparam [1:0] OP_RDOWN = 2'd1;
  localparam [1:0] OP_DIRTY_EVICT = 2'd2;

  // REQUEST REGISTER
  // RdOwn goes first. While at least 12 ownership entries are free, a DirtyEvict that has waited a
  // cycle at the head goes ahead of it, so the two alternate and a lap's DirtyEvicts no longer wait
  // behind all eight RdOwns of the next lap.
  wire req_load;
  wire pick_push;
  reg  push_req_waited;

  assign req_load = ~link_req_valid | link_req_ready;
  assign pick_push = push_req_valid & (~own_req_valid | (own_room & push_req_waited));
  assign own_req_take = req_load & own_req_valid & ~pick_push;
  assign push_req_take = req_load & pick_push;

  always @(posedge clk) begin
    if (rst) begin
      push_req_waited <= 1'b0;
    end else begin
      push_req_waited <= push_req_valid & ~push_req_take;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      link_req_valid <= 1'b0;
    end else if (req_load) begin
      link_req_valid <= push_req_valid | own_req_valid;
    end
  end

  assign ev_push = link_req_valid & link_req_ready & (link_req_opcode == OP_DIRTY_EVICT);

  always @(posedge clk) begin
    if (rst) begin
      link_req_opcode <= 2'd0;
      link_req_tag <= 7'd0;
    end else if (req_load) begin
      link_req_opcode <= pick_push ? OP_DIRTY_EVICT : OP_RDOWN;
      link_req_tag <= pick_push ? {1'b1, push_req_index} : {1'b0, own_req_index};
    end
  end

  always @(posedge clk) begin
    if (req_load) begin
      link_req_line <= pick_push ? push_req_line : own_req_line;
    end
  end

  // PORT READIES
  // The ready flop is computed an edge ahead, so the synchronized reset masks it to keep the port
  // closed at the edge at which the reset first clears the logic behind it.
  reg  link_rsp_ready_q;
  reg  link_rdata_ready_q;

  assign link_rsp_ready = link_rsp_ready_q & ~rst;
  assign link_rdata_ready = link_rdata_ready_q & ~rst;

  // RESPONSE REGISTER
  // Every response is taken by the tracker in the cycle after it arrives.
  always @(posedge clk) begin
    if (rst) begin
      link_rsp_ready_q <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      link_rsp_ready_q <= core_ready;
      rsp_valid <= link_rsp_valid & link_rsp_ready;
    end
  end

  always @(posedge clk) begin
    if (link_rsp_valid & link_rsp_ready) begin
      rsp_opcode <= link_rsp_opcode;
      rsp_tag <= link_rsp_tag;
    end
  end

  // READ DATA AND FILL REGISTERS
  // The pin register takes the line and its tag; the line moves on into the fill register, which
  // holds it while the tracker looks up the fill and the slices queue its quarters.
  reg          rdata_valid;
  reg  [511:0] rdata_line;
  wire         rdata_take;
  wire         rdata_valid_next;
  wire         fill_valid_next;
  wire         rdata_gclk;
  wire         fill_gclk;

  assign rdata_take = link_rdata_valid & link_rdata_ready;
  assign rdata_held = rdata_valid;
  assign rdata_move = rdata_valid & (~fill_valid | fill_done);
  assign rdata_valid_next = rdata_take | (rdata_valid & ~rdata_move);
  assign fill_valid_next = rdata_move | (fill_valid & ~fill_done);

  always @(posedge clk) begin
    if (rst) begin
      rdata_valid <= 1'b0;
      link_rdata_ready_q <= 1'b0;
    end else begin
      rdata_valid <= rdata_valid_next;
      link_rdata_ready_q <= core_ready & ~(rdata_valid_next & fill_valid_next);
    end
  end

  cwb_icg u_icg_rdata (
    .clk     (clk),
    .en      (rdata_take),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always @(posedge rdata_gclk) begin
    rdata_tag <= link_rdata_tag;
    rdata_line <= link_rdata;
  end

  cwb_icg u_icg_fill (
    .clk     (clk),
    .en      (rdata_move),
    .scan_en (scan_en),
    .gclk    (fill_gclk)
  );

  always @(posedge fill_gclk) begin
    fill_data <= rdata_line;
  end

  // SNOOP READ QUEUE
  // A snoop's line read waits here, ahead of every push read. P3 sends a record back to the
  // replay FIFO while its slot has a snoop read queued, so the read sits between the data writes of
  // the records ahead of the snoop and behind it. The snoop engine lets a snoop in only while this
  // queue has a place for its read, so the queue never overflows.
  reg  [2:0]  snoop_count;
  reg  [15:0] snoop_queue [0:3];
  wire        snoop_pop;
  wire [2:0]  snoop_slot;
  wire        snoop_head_valid;
  wire        snoop_head_pair;
  wire [7:0]  snoop_head_row;

  assign snoop_head_valid = snoop_count != 3'd0;
  assign snoop_head_pair = snoop_queue[0][15];
  assign snoop_head_row = snoop_queue[0][14:7];
  assign snoop_slot = snoop_count - {2'b00, snoop_pop};

  always @(posedge clk) begin
    if (rst) begin
      snoop_count <= 3'd0;
    end else begin
      snoop_count <= snoop_slot + {2'b00, snoop_read_valid};
    end
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_snoop_entry
      always @(posedge clk) begin
        if (snoop_read_valid & (snoop_slot == e)) begin
          snoop_queue[e] <= {snoop_read_pair, snoop_read_row, snoop_read_id};
        end else if (snoop_pop & (e < 3)) begin
          snoop_queue[e] <= snoop_queue[(e < 3) ? e + 1 : e];
        end
      end
      assign snoop_pending[10*e+9:10*e] = {snoop_count > e, snoop_queue[e][15:7]};
    end
  endgenerate

  // LINE READ ARBITER
  // Snoop reads go first. Every line read keeps a place in the output register or the skid queue.
  // Four places cover the five cycles from the read decision to the freed place at nearly one
  // line a cycle, which a burst of write pulls needs.
  reg  [2:0] lines_out;
  wire       credit;
  wire       pick_snoop;
  wire       pick_pull;
  wire       read_start;
  wire       line_sent;

  assign credit = lines_out != 3'd4;
  assign pick_snoop = credit & snoop_head_valid & (snoop_head_pair ? read_ok[1] : read_ok[0]);
  assign pick_pull = credit & ~snoop_head_valid & pull_valid & (pull_pair ? read_ok[1] : read_ok[0]);
  assign read_start = pick_snoop | pick_pull;
  assign snoop_pop = pick_snoop;
  assign snoop_read_start = snoop_pop;
  assign pull_take = pick_pull;
  assign line_sent = link_wdata_valid & link_wdata_ready;

  always @(posedge clk) begin
    if (rst) begin
      lines_out <= 3'd0;
      read_waiting <= 1'b0;
    end else begin
      lines_out <= lines_out + {2'b00, read_start} - {2'b00, line_sent};
      read_waiting <= credit & (snoop_head_valid | pull_valid) & ~read_start;
    end
  end

  // SNOOPED PUSHES
  // Whether write-pull data is bogus is fixed when the line is loaded to be offered, from its push
  // entry's snooped mark at that time. A line takes the mark when its read is issued and adds each
  // snoop to its entry while it waits in the read pipeline or the skid queue. The snoop is registered
  // here, so a line sees it one cycle after P3, when the tracker sets its mark too.
  reg       snooped_valid;
  reg [5:0] snooped_index;

  always @(posedge clk) begin
    if (rst) begin
      snooped_valid <= 1'b0;
    end else begin
      snooped_valid <= snoop_push;
    end
  end

  always @(posedge clk) begin
    snooped_index <= snoop_push_index;
  end

  // ISSUE REGISTER AND LINE READ PIPELINE
  reg       meta_snoop   [0:2];
  reg       meta_bogus   [0:2];
  reg [6:0] meta_tag     [0:2];
  reg [2:0] meta_valid;
  wire      meta_bogus_now [0:2];

  generate
    for (e = 0; e < 3; e = e + 1) begin : g_meta_mark
      wire marked;

      assign marked = snooped_valid & ~meta_snoop[e] & (meta_tag[e][5:0] == snooped_index);
      assign meta_bogus_now[e] = meta_bogus[e] | marked;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      meta_valid <= 3'd0;
    end else begin
      read_valid <= read_start;
      meta_valid <= {meta_valid[1:0], read_start};
    end
  end

  always @(posedge clk) begin
    read_pair <= pick_snoop ? snoop_head_pair : pull_pair;
    read_row <= pick_snoop ? snoop_head_row : pull_row;
    meta_snoop[0] <= pick_snoop;
    meta_bogus[0] <= ~pick_snoop & pull_bogus;
    meta_tag[0] <= pick_snoop ? snoop_queue[0][6:0] : {1'b1, pull_index};
    meta_snoop[1] <= meta_snoop[0];
    meta_bogus[1] <= meta_bogus_now[0];
    meta_tag[1] <= meta_tag[0];
    meta_snoop[2] <= meta_snoop[1];
    meta_bogus[2] <= meta_bogus_now[1];
    meta_tag[2] <= meta_tag[1];
  end

  // WRITE DATA OUTPUT AND SKID QUEUE
  wire         arrive;
  wire         out_free;
  wire         out_load;
  wire         skid_any;
  wire         skid_pop;
  wire         skid_push;
  wire [1:0]   skid_slot;
  reg  [1:0]   skid_count;
  wire [511:0] skid_data  [0:3];
  wire [6:0]   skid_tag   [0:3];
  wire         skid_snoop [0:3];
  wire         skid_bogus_now [0:3];
  wire         out_gclk;

  assign arrive = meta_valid[2];
  assign out_free = ~link_wdata_valid | link_wdata_ready;
  assign skid_any = skid_count != 2'd0;
  assign out_load = out_free & (skid_any | arrive);
  assign skid_pop = out_free & skid_any;
  assign skid_push = arrive & (~out_free | skid_any);
  assign skid_slot = skid_count - {1'b0, skid_pop};

  always @(posedge clk) begin
    if (rst) begin
      link_wdata_valid <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (out_free) begin
        link_wdata_valid <= skid_any | arrive;
      end
      skid_count <= skid_slot + {1'b0, skid_push};
    end
  end

  cwb_icg u_icg_out (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always @(posedge out_gclk) begin
    link_wdata <= skid_any ? skid_data[0] : read_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      link_wdata_tag <= 7'd0;
      link_wdata_snoop <= 1'b0;
      link_wdata_bogus <= 1'b0;
    end else if (out_load) begin
      link_wdata_tag <= skid_any ? skid_tag[0] : meta_tag[2];
      link_wdata_snoop <= skid_any ? skid_snoop[0] : meta_snoop[2];
      link_wdata_bogus <= skid_any ? skid_bogus_now[0] : meta_bogus_now[2];
    end
  end

  assign skid_data[3] = 512'd0;
  assign skid_tag[3] = 7'd0;
  assign skid_snoop[3] = 1'b0;
  assign skid_bogus_now[3] = 1'b0;

  generate
    for (e = 0; e < 3; e = e + 1) begin : g_skid
      reg  [511:0] entry_data;
      reg  [6:0]   entry_tag;
      reg          entry_snoop;
      reg          entry_bogus;
      wire         entry_new;
      wire         entry_marked;
      wire         entry_load;
      wire         entry_gclk;

      assign entry_new = skid_push & (skid_slot == e);
      assign entry_load = entry_new | (skid_pop & (e < 2));

      cwb_icg u_icg_skid (
        .clk     (clk),
        .en      (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always @(posedge entry_gclk) begin
        entry_data <= entry_new ? read_data : skid_data[e + 1];
        entry_tag <= entry_new ? meta_tag[2] : skid_tag[e + 1];
        entry_snoop <= entry_new ? meta_snoop[2] : skid_snoop[e + 1];
      end

      // The bogus mark is on the free clock, because a waiting line can be marked in any cycle.
      always @(posedge clk) begin
        if (entry_new) begin
          entry_bogus <= meta_bogus_now[2];
        end else if (skid_pop & (e < 2)) begin
          entry_bogus <= skid_bogus_now[e + 1];
        end else begin
          entry_bogus <= skid_bogus_now[e];
        end
      end

      assign skid_data[e] = entry_data;
      assign skid_tag[e] = entry_tag;
      assign skid_snoop[e] = entry_snoop;
      assign entry_marked = snooped_valid & ~entry_snoop & (entry_tag[5:0] == snooped_index);
      assign skid_bogus_now[e] = entry_bogus | entry_marked;
    end
  endgenerate

  assign push_sent = line_sent & ~link_wdata_snoop;
  assign push_sent_index = link_wdata_tag[5:0];

endmodule
