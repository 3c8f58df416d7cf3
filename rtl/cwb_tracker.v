// Tracker of ownership and push entries with their link requests, responses and tag writes.
module cwb_tracker #(
  parameter TRACKER_ENTRIES = 24
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         flush_active,
  output wire         tracker_idle,

  // ENTRY VIEW FOR P2
  input  wire [6:0]   view_set,
  output reg  [3:0]   view_own_valid,
  output reg  [23:0]  view_own_index,
  output reg  [3:0]   view_own_owned,     // GO in and fill queued
  output reg  [15:0]  view_own_bits,
  output reg  [3:0]   view_push_valid,
  output reg  [23:0]  view_push_index,
  output reg  [15:0]  view_push_bits,

  // FREE ENTRIES
  output reg          own_free,
  output reg  [5:0]   own_free_index,
  output reg          push_free,
  output reg  [5:0]   push_free_index,

  // P3 UPDATES
  input  wire         alloc_own,
  input  wire         alloc_push,
  input  wire [41:0]  alloc_line,
  input  wire [6:0]   alloc_set,
  input  wire [1:0]   alloc_way,
  input  wire [3:0]   alloc_bits,
  input  wire [3:0]   alloc_fill_mask,
  input  wire         merge_own,
  input  wire [5:0]   merge_own_index,
  input  wire [3:0]   merge_quarter,
  input  wire         cancel_own,
  input  wire [5:0]   cancel_own_index,
  input  wire         snoop_push,
  input  wire [5:0]   snoop_push_index,

  // RESPONSE TAG WRITES
  input  wire [3:0]   way_busy,           // P3 writes this way in this cycle
  output wire [1:0]   resp_own_way,       // GO write
  output wire [6:0]   resp_own_set,
  output wire [1:0]   resp_own_state,
  output wire [3:0]   resp_own_bits,
  output wire         resp_own_push,      // the write starts a push from entry resp_own_push_index
  output wire [5:0]   resp_own_push_index,
  output wire         resp_own_take,

  // SNOOP CONFLICT CHECK
  input  wire [((TRACKER_ENTRIES+7)/8)*42-1:0] check_line,
  output wire         check_wait,

  // LINK REQUESTS
  output wire         own_req_valid,
  output wire [5:0]   own_req_index,
  output wire [41:0]  own_req_line,
  input  wire         own_req_take,
  output wire         push_req_valid,
  output wire [5:0]   push_req_index,
  output wire [41:0]  push_req_line,
  input  wire         push_req_take,
  output reg          own_room,           // at most N - 12 ownership entries valid

  // LINK RESPONSES AND DATA
  input  wire         rsp_valid,
  input  wire [1:0]   rsp_opcode,
  input  wire [6:0]   rsp_tag,
  input  wire [6:0]   rdata_tag,
  input  wire         rdata_held,
  input  wire         rdata_move,
  output reg          fill_valid,
  output reg          fill_pair,
  output reg  [7:0]   fill_row,
  output reg  [3:0]   fill_need,
  input  wire         fill_done,
  output wire         pull_valid,
  output wire [5:0]   pull_index,
  output wire         pull_pair,
  output wire [7:0]   pull_row,
  output wire         pull_bogus,
  input  wire         pull_take,
  input  wire         push_sent,
  input  wire [5:0]   push_sent_index,

  // LINK ERRORS
  output reg          err_link,
  output reg  [6:0]   err_link_tag
);

  localparam N = TRACKER_ENTRIES;
  localparam [5:0] ENTRIES = N[5:0];
  localparam IW = (N > 32) ? 6 : ((N > 16) ? 5 : 4);   // index bits that select an entry
  localparam [1:0] STATE_OWNED = 2'd2;
  localparam [1:0] STATE_PUSHING = 2'd3;
  localparam [1:0] OP_GO = 2'd1;
  localparam [1:0] OP_WRITE_PULL = 2'd2;

  // ENTRY SELECT
  // An index from a tag or a pointer is clamped to the entries that exist, so that a read past
  // the end (possible only when N is not a power of two) reads entry 0 in every view of the design.
  function [IW-1:0] entry_of;
    input [5:0] index;
    begin
      entry_of = (index < ENTRIES) ? index[IW-1:0] : {IW{1'b0}};
    end
  endfunction

  integer i;

  // OWNERSHIP ENTRIES
  reg  [N-1:0] own_valid;
  wire [41:0]  own_line [0:N-1];   // written only at allocation, behind a clock gate
  wire [6:0]   own_set  [0:N-1];
  wire [1:0]   own_way  [0:N-1];
  reg  [3:0]   own_bits [0:N-1];
  reg  [3:0]   own_fill [0:N-1];    // quarters merged since the RdOwn, which the fill leaves alone
  reg  [N-1:0] own_data;            // read data arrived
  reg  [N-1:0] own_go;
  reg  [N-1:0] own_filled;          // fill queued in the merge slices

  // PUSH ENTRIES
  reg  [N-1:0] push_valid;
  wire [41:0]  push_line [0:N-1];  // written only at allocation, behind a clock gate
  wire [6:0]   push_set  [0:N-1];
  wire [1:0]   push_way  [0:N-1];
  wire [3:0]   push_bits [0:N-1];
  reg  [N-1:0] push_snooped;
  reg  [N-1:0] push_pulled;

  reg          own_pointer_valid;
  reg  [5:0]   own_pointer;
  wire [N-1:0] own_write;           // GO tag write pending

  assign own_write = own_valid & own_go & own_filled;
  assign tracker_idle = ~(|own_valid) & ~(|push_valid);

  // FREE ENTRY CANDIDATES
  // The next candidate is found a cycle ahead, so that P3 and a GO write only test a flag.
  reg        own_first_found;
  reg  [5:0] own_first;
  reg        own_spare_found;
  reg  [5:0] own_spare;
  reg        push_first_found;
  reg  [5:0] push_first;
  reg        push_spare_found;
  reg  [5:0] push_spare;
  wire       push_taken;

  always @(*) begin
    own_first_found = 1'b0;
    own_first = 6'd0;
    own_spare_found = 1'b0;
    own_spare = 6'd0;
    for (i = N - 1; i >= 0; i = i - 1) begin
      if (!own_valid[i]) begin
        own_first_found = 1'b1;
        own_first = i[5:0];
        if (i[5:0] != own_free_index) begin
          own_spare_found = 1'b1;
          own_spare = i[5:0];
        end
      end
    end
    push_first_found = 1'b0;
    push_first = 6'd0;
    push_spare_found = 1'b0;
    push_spare = 6'd0;
    for (i = N - 1; i >= 0; i = i - 1) begin
      if (!push_valid[i]) begin
        push_first_found = 1'b1;
        push_first = i[5:0];
        if (i[5:0] != push_free_index) begin
          push_spare_found = 1'b1;
          push_spare = i[5:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      own_free <= 1'b0;
      own_free_index <= 6'd0;
      push_free <= 1'b0;
      push_free_index <= 6'd0;
    end else begin
      if (alloc_own) begin
        own_free <= own_spare_found;
        own_free_index <= own_spare;
      end else if (!own_free) begin
        own_free <= own_first_found;
        own_free_index <= own_first;
      end
      if (push_taken) begin
        push_free <= push_spare_found;
        push_free_index <= push_spare;
      end else if (!push_free) begin
        push_free <= push_first_found;
        push_free_index <= push_first;
      end
    end
  end

  // READ DATA LOOKUP
  // The tag is checked when the line moves into the fill register. The fill is then looked up
  // again in every cycle that it waits, so that a record merged at P3 in the meantime is left out.
  reg        fill_error;
  reg  [5:0] fill_index;
  wire [5:0] data_index;
  wire       data_ok;
  wire [5:0] look_index;
  wire       look_error;

  assign data_index = rdata_tag[5:0];
  assign data_ok = ~rdata_tag[6] & (data_index < ENTRIES) & own_valid[entry_of(data_index)]
                   & ~own_data[entry_of(data_index)];
  assign look_index = rdata_move ? data_index : fill_index;
  assign look_error = rdata_move ? ~data_ok : fill_error;

  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_error <= 1'b0;
    end else begin
      fill_valid <= rdata_move | (fill_valid & ~fill_done);
      fill_error <= look_error;
    end
  end

  always @(posedge clk) begin
    fill_index <= look_index;
    fill_pair <= own_way[entry_of(look_index)][1];
    fill_row <= {own_set[entry_of(look_index)], own_way[entry_of(look_index)][0]};
    fill_need <= look_error ? 4'h0 : ~own_fill[entry_of(look_index)];
  end

  // RESPONSES
  // The host may send a GO in the cycle after its read data, while the line still waits in the
  // link's pin register behind a fill. Data held there counts as arrived, or the GO is dropped.
  wire [5:0] rsp_index;
  wire       rsp_data;
  wire       go_ok;
  wire       pull_ok;
  wire       rsp_error;

  assign rsp_index = rsp_tag[5:0];
  assign rsp_data = own_data[entry_of(rsp_index)] | (rdata_held & (rdata_tag == rsp_tag));
  assign go_ok = (rsp_opcode == OP_GO) & ~rsp_tag[6] & (rsp_index < ENTRIES) & own_valid[entry_of(rsp_index)]
                 & rsp_data & ~own_go[entry_of(rsp_index)];
  assign pull_ok = (rsp_opcode == OP_WRITE_PULL) & rsp_tag[6] & (rsp_index < ENTRIES) & push_valid[entry_of(rsp_index)]
                   & ~push_pulled[entry_of(rsp_index)];
  assign rsp_error = rsp_valid & ~go_ok & ~pull_ok;

  always @(posedge clk) begin
    if (rst) begin
      err_link <= 1'b0;
      err_link_tag <= 7'd0;
    end else begin
      err_link <= rsp_error | (rdata_move & ~data_ok);
      if (rsp_error) begin
        err_link_tag <= rsp_tag;
      end else if (rdata_move & ~data_ok) begin
        err_link_tag <= rdata_tag;
      end
    end
  end

  // RESPONSE WRITE POINTER
  // One pending GO write is picked a cycle ahead, and its word is formed from its entry when it is
  // taken, in a cycle where P3 leaves its way alone. A GO write is picked in the cycle it arrives
  // when no older one waits; otherwise picking skips the current pointer, so that a write blocked
  // on its way lets the others through.
  wire       own_live;
  wire [3:0] own_pointed_bits;
  wire       own_pushes;
  wire       own_ready;
  wire       go_now;

  assign own_live = own_pointer_valid & own_write[entry_of(own_pointer)];
  assign own_pointed_bits = own_bits[entry_of(own_pointer)];
  assign own_pushes = (own_pointed_bits == 4'hf) | flush_active;
  assign own_ready = own_live & (~own_pushes | (push_free & ~alloc_push));
  assign resp_own_way = own_way[entry_of(own_pointer)];
  assign resp_own_set = own_set[entry_of(own_pointer)];
  assign resp_own_state = own_pushes ? STATE_PUSHING : STATE_OWNED;
  assign resp_own_bits = own_pointed_bits;
  assign resp_own_push = own_pushes;
  assign resp_own_push_index = push_free_index;
  assign resp_own_take = own_ready & ~way_busy[resp_own_way];

  assign push_taken = alloc_push | (resp_own_take & own_pushes);
  assign go_now = rsp_valid & go_ok & own_filled[entry_of(rsp_index)];

  reg        own_pick_found;
  reg  [5:0] own_pick;

  always @(*) begin
    own_pick_found = go_now;
    own_pick = rsp_index;
    for (i = N - 1; i >= 0; i = i - 1) begin
      if (own_write[i] && !(own_pointer_valid && own_pointer == i[5:0])) begin
        own_pick_found = 1'b1;
        own_pick = i[5:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      own_pointer_valid <= 1'b0;
      own_pointer <= 6'd0;
    end else begin
      if (own_pick_found) begin
        own_pointer_valid <= 1'b1;
        own_pointer <= own_pick;
      end else begin
        own_pointer_valid <= own_live & ~resp_own_take;
      end
    end
  end

  // ENTRY ADDRESSES
  // A push that a GO starts takes the line, set, way and bits of the ownership entry under the
  // write pointer.
  wire        go_push_start;
  wire [41:0] start_line;
  wire [6:0]  start_set;
  wire [1:0]  start_way;
  wire [3:0]  start_bits;

  assign go_push_start = resp_own_take & own_pushes;
  assign start_line = alloc_push ? alloc_line : own_line[entry_of(own_pointer)];
  assign start_set = alloc_push ? alloc_set : own_set[entry_of(own_pointer)];
  assign start_way = alloc_push ? alloc_way : own_way[entry_of(own_pointer)];
  assign start_bits = alloc_push ? alloc_bits : own_bits[entry_of(own_pointer)];

  genvar a;
  generate
    for (a = 0; a < N; a = a + 1) begin : g_address
      reg  [41:0] own_line_reg;
      reg  [6:0]  own_set_reg;
      reg  [1:0]  own_way_reg;
      reg  [41:0] push_line_reg;
      reg  [6:0]  push_set_reg;
      reg  [1:0]  push_way_reg;
      reg  [3:0]  push_bits_reg;
      wire        own_load;
      wire        push_load;
      wire        own_gclk;
      wire        push_gclk;

      assign own_load = alloc_own & (own_free_index == a);
      assign push_load = (alloc_push | go_push_start) & (push_free_index == a);

      cwb_icg u_icg_own (
        .clk     (clk),
        .en      (own_load),
        .scan_en (scan_en),
        .gclk    (own_gclk)
      );

      cwb_icg u_icg_push (
        .clk     (clk),
        .en      (push_load),
        .scan_en (scan_en),
        .gclk    (push_gclk)
      );

      always @(posedge own_gclk) begin
        own_line_reg <= alloc_line;
        own_set_reg <= alloc_set;
        own_way_reg <= alloc_way;
      end

      always @(posedge push_gclk) begin
        push_line_reg <= start_line;
        push_set_reg <= start_set;
        push_way_reg <= start_way;
        push_bits_reg <= start_bits;
      end

      assign own_line[a] = own_line_reg;
      assign own_set[a] = own_set_reg;
      assign own_way[a] = own_way_reg;
      assign push_line[a] = push_line_reg;
      assign push_set[a] = push_set_reg;
      assign push_way[a] = push_way_reg;
      assign push_bits[a] = push_bits_reg;
    end
  endgenerate

  // ENTRY UPDATES
  always @(posedge clk) begin
    for (i = 0; i < N; i = i + 1) begin
      if (rst) begin
        own_valid[i] <= 1'b0;
        push_valid[i] <= 1'b0;
      end else begin
        // ownership entry
        if (alloc_own && own_free_index == i[5:0]) begin
          own_valid[i] <= 1'b1;
          own_bits[i] <= alloc_bits;
          own_fill[i] <= alloc_fill_mask;
          own_data[i] <= 1'b0;
          own_go[i] <= 1'b0;
          own_filled[i] <= 1'b0;
        end else begin
          if ((cancel_own && cancel_own_index == i[5:0])
              || (resp_own_take && own_pointer == i[5:0])) begin
            own_valid[i] <= 1'b0;
          end
          if (merge_own && merge_own_index == i[5:0]) begin
            own_bits[i] <= own_bits[i] | merge_quarter;
            own_fill[i] <= own_fill[i] | merge_quarter;
          end
          if (rdata_move && data_ok && data_index == i[5:0]) begin
            own_data[i] <= 1'b1;
          end
          if (fill_done && !fill_error && fill_index == i[5:0]) begin
            own_filled[i] <= 1'b1;
          end
          if (rsp_valid && go_ok && rsp_index == i[5:0]) begin
            own_go[i] <= 1'b1;
          end
        end

        // push entry
        if (alloc_push && push_free_index == i[5:0]) begin
          push_valid[i] <= 1'b1;
          push_snooped[i] <= 1'b0;
          push_pulled[i] <= 1'b0;
        end else if (resp_own_take && own_pushes && push_free_index == i[5:0]) begin
          push_valid[i] <= 1'b1;
          push_snooped[i] <= 1'b0;
          push_pulled[i] <= 1'b0;
        end else begin
          // The tag word was made invalid when the push started, so the entry goes with its data.
          // A snoop whose view was a cycle old can still mark the entry after that; the mark is
          // cleared at the next allocation.
          if (push_sent && push_sent_index == i[5:0]) begin
            push_valid[i] <= 1'b0;
          end
          if (snoop_push && snoop_push_index == i[5:0]) begin
            push_snooped[i] <= 1'b1;
          end
          if (rsp_valid && pull_ok && rsp_index == i[5:0]) begin
            push_pulled[i] <= 1'b1;
          end
        end
      end
    end
  end

  // ENTRY VIEW
  // Every live entry is matched by set and way against the operation in P2. A snooped push entry
  // no longer stands for its line.
  integer w;

  always @(*) begin
    view_own_valid = 4'd0;
    view_own_index = 24'd0;
    view_own_owned = 4'd0;
    view_own_bits = 16'd0;
    view_push_valid = 4'd0;
    view_push_index = 24'd0;
    view_push_bits = 16'd0;
    for (w = 0; w < 4; w = w + 1) begin
      for (i = 0; i < N; i = i + 1) begin
        if (own_valid[i] && own_set[i] == view_set && own_way[i] == w[1:0]) begin
          view_own_valid[w] = 1'b1;
          view_own_index[6*w +: 6] = view_own_index[6*w +: 6] | i[5:0];
          view_own_owned[w] = view_own_owned[w] | (own_go[i] & own_filled[i]);
          view_own_bits[4*w +: 4] = view_own_bits[4*w +: 4] | own_bits[i];
        end
        if (push_valid[i] && !push_snooped[i] && push_set[i] == view_set && push_way[i] == w[1:0]) begin
          view_push_valid[w] = 1'b1;
          view_push_index[6*w +: 6] = view_push_index[6*w +: 6] | i[5:0];
          view_push_bits[4*w +: 4] = view_push_bits[4*w +: 4] | push_bits[i];
        end
      end
    end
  end

  // SNOOP CONFLICT CHECK
  // Each group of eight ownership entries compares its lines with its own copy of the snoop line.
  reg check_hit;

  always @(*) begin
    check_hit = 1'b0;
    for (i = 0; i < N; i = i + 1) begin
      if (own_valid[i] && own_go[i] && !own_filled[i] && own_line[i] == check_line[42*(i/8) +: 42]) begin
        check_hit = 1'b1;
      end
    end
  end

  assign check_wait = check_hit;

  // OWNERSHIP ROOM
  // Counted from the valid flags and registered, so that the request order takes no path from P3.
  reg [6:0] own_count;

  always @(*) begin
    own_count = 7'd0;
    for (i = 0; i < N; i = i + 1) begin
      own_count = own_count + {6'd0, own_valid[i]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      own_room <= 1'b0;
    end else begin
      own_room <= (own_count + 7'd12 <= N);
    end
  end

  // LINK REQUEST AND PULL QUEUES
  wire push_queue_in;
  wire [5:0] push_queue_index;

  assign push_queue_in = alloc_push | go_push_start;
  assign push_queue_index = push_free_index;

  cwb_index_fifo #(
    .DEPTH (N)
  ) u_own_requests (
    .clk        (clk),
    .rst        (rst),
    .push       (alloc_own),
    .push_index (own_free_index),
    .pop        (own_req_take),
    .head_valid (own_req_valid),
    .head_index (own_req_index)
  );

  cwb_index_fifo #(
    .DEPTH (N)
  ) u_push_requests (
    .clk        (clk),
    .rst        (rst),
    .push       (push_queue_in),
    .push_index (push_queue_index),
    .pop        (push_req_take),
    .head_valid (push_req_valid),
    .head_index (push_req_index)
  );

  cwb_index_fifo #(
    .DEPTH (N)
  ) u_pulls (
    .clk        (clk),
    .rst        (rst),
    .push       (rsp_valid & pull_ok),
    .push_index (rsp_index),
    .pop        (pull_take),
    .head_valid (pull_valid),
    .head_index (pull_index)
  );

  assign own_req_line = own_line[entry_of(own_req_index)];
  assign push_req_line = push_line[entry_of(push_req_index)];
  assign pull_pair = push_way[entry_of(pull_index)][1];
  assign pull_row = {push_set[entry_of(pull_index)], push_way[entry_of(pull_index)][0]};
  assign pull_bogus = push_snooped[entry_of(pull_index)];

endmodule
