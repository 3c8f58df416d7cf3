// Tag pipeline from the head arbiter through the four tag macros to the tag writes.
module cwb_tag_pipe (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  output reg          core_ready,

  // RECORDS FROM THE INGRESS
  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire [41:0]  rec_line,
  input  wire [1:0]   rec_quarter,
  input  wire [127:0] rec_data,
  input  wire         rec_hold,

  // SNOOPS
  input  wire         snoop_valid,
  input  wire [41:0]  snoop_line,
  input  wire [6:0]   snoop_id,
  output wire         snoop_take,
  input  wire [39:0]  snoop_pending,
  output reg          answer_valid,
  output reg          answer_forward,
  output reg  [6:0]   answer_id,
  output reg          snoop_read_valid,
  output reg          snoop_read_pair,
  output reg  [7:0]   snoop_read_row,
  output reg  [6:0]   snoop_read_id,

  // RECORD DATA WRITE
  output reg          mrec_valid,
  output reg          mrec_pair,
  output reg  [1:0]   mrec_quarter,
  output reg  [7:0]   mrec_row,
  output reg  [127:0] mrec_data,

  // FLUSH
  input  wire         flush_start,
  output wire         flush_busy,
  output wire         flush_active,
  input  wire         tracker_idle,

  // TRACKER ENTRY VIEW
  output wire [6:0]   view_set,
  input  wire [3:0]   view_own_valid,
  input  wire [23:0]  view_own_index,
  input  wire [3:0]   view_own_owned,
  input  wire [15:0]  view_own_bits,
  input  wire [3:0]   view_push_valid,
  input  wire [23:0]  view_push_index,
  input  wire [15:0]  view_push_bits,

  // TRACKER UPDATES FROM P3
  input  wire         own_free,
  input  wire [5:0]   own_free_index,
  input  wire         push_free,
  input  wire [5:0]   push_free_index,
  output reg          alloc_own,
  output reg          alloc_push,
  output reg  [41:0]  alloc_line,
  output wire [6:0]   alloc_set,
  output reg  [1:0]   alloc_way,
  output reg  [3:0]   alloc_bits,
  output wire [3:0]   alloc_fill_mask,
  output reg          merge_own,
  output reg  [5:0]   merge_own_index,
  output wire [3:0]   merge_quarter,
  output reg          cancel_own,
  output reg  [5:0]   cancel_own_index,
  output reg          snoop_push,
  output reg  [5:0]   snoop_push_index,

  // RESPONSE TAG WRITES
  output wire [3:0]   way_busy,
  input  wire [1:0]   resp_own_way,
  input  wire [6:0]   resp_own_set,
  input  wire [1:0]   resp_own_state,
  input  wire [3:0]   resp_own_bits,
  input  wire         resp_own_push,
  input  wire [5:0]   resp_own_push_index,
  input  wire         resp_own_take,

  output wire         ev_record
);

  localparam [1:0] KIND_RECORD = 2'd0;
  localparam [1:0] KIND_SNOOP = 2'd1;
  localparam [1:0] KIND_WALK = 2'd2;

  localparam [1:0] STATE_INVALID = 2'd0;
  localparam [1:0] STATE_PENDING = 2'd1;
  localparam [1:0] STATE_OWNED = 2'd2;
  localparam [1:0] STATE_PUSHING = 2'd3;

  localparam [1:0] FLUSH_IDLE = 2'd0;
  localparam [1:0] FLUSH_DRAIN = 2'd1;
  localparam [1:0] FLUSH_WALK = 2'd2;
  localparam [1:0] FLUSH_WAIT = 2'd3;

  localparam RELEASED_ENTRIES = 16;

  // A tag word holds the tag (byte address 47:13) in 34:0, the state in 36:35, the record bits
  // in 40:37 and in 41 a flag that the way has held a line since the tag clear.
  localparam [63:0] STATE_MASK = 64'h0000_03f8_0000_0000;

  integer w;
  integer k;

  // SET INDEX
  // Index bits 2:0 are address bits 8:6, and bits 6:3 are address bits 12:9 XOR the fold of the
  // tag in groups of four bits.
  function [6:0] set_of;
    input [41:0] line;
    reg   [3:0]  fold;
    begin
      fold = line[10:7] ^ line[14:11] ^ line[18:15] ^ line[22:19] ^ line[26:23] ^ line[30:27]
             ^ line[34:31] ^ line[38:35] ^ {1'b0, line[41:39]};
      set_of = {line[6:3] ^ fold, line[2:0]};
    end
  endfunction

  // Line address of a tag word's tag in a set, for pushes of lines other than the operation's own.
  function [41:0] line_of;
    input [34:0] tag;
    input [6:0]  set;
    reg   [3:0]  fold;
    begin
      fold = tag[3:0] ^ tag[7:4] ^ tag[11:8] ^ tag[15:12] ^ tag[19:16] ^ tag[23:20]
             ^ tag[27:24] ^ tag[31:28] ^ {1'b0, tag[34:32]};
      line_of = {tag, set[6:3] ^ fold, set[2:0]};
    end
  endfunction

  // A released line keeps its record bits unless all four are set.
  function [3:0] released_bits;
    input [3:0] bits;
    begin
      released_bits = (bits == 4'hf) ? 4'h0 : bits;
    end
  endfunction

  // TAG CLEAR
  reg       clearing;
  reg [6:0] clear_set;

  always @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_set <= 7'd0;
      core_ready <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 7'd1;
      if (clear_set == 7'd127) begin
        clearing <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // PIPELINE REGISTERS
  reg         p1_valid;
  reg [1:0]   p1_kind;
  reg [41:0]  p1_line;
  reg [1:0]   p1_quarter;
  reg [6:0]   p1_id;
  reg         p1_replayed;
  reg [1:0]   p1_way;
  reg [9:0]   p1_walk;
  reg [6:0]   p1_set;
  reg [127:0] p1_data;

  reg         p2_valid;
  reg [1:0]   p2_kind;
  reg [41:0]  p2_line;
  reg [1:0]   p2_quarter;
  reg [6:0]   p2_id;
  reg         p2_replayed;
  reg [1:0]   p2_way;
  reg [9:0]   p2_walk;
  reg [6:0]   p2_set;
  reg [127:0] p2_data;

  reg         p3_valid;
  reg [1:0]   p3_kind;
  reg [41:0]  p3_line;
  reg [1:0]   p3_quarter;
  reg [6:0]   p3_id;
  reg         p3_replayed;
  reg [1:0]   p3_way;
  reg [9:0]   p3_walk;
  reg [6:0]   p3_set;
  reg [127:0] p3_data;

  // REPLAY FIFO
  reg  [2:0]   replay_count;
  wire [41:0]  replay_line    [0:4];
  wire [1:0]   replay_quarter [0:4];
  wire [127:0] replay_data    [0:4];
  reg          replay_busy;       // a replayed record is between P0 and P3

  // FLUSH
  reg  [1:0] flush_state;
  reg  [9:0] walk_index;

  // HEAD ARBITER
  // Snoops first, then the oldest replayed record, then a new record, then a flush walk step.
  wire       pick_snoop;
  wire       pick_replay;
  wire       record_open;
  wire       pick_record;
  wire       pick_walk;
  wire       pick_any;

  assign pick_snoop = core_ready & snoop_valid;
  assign pick_replay = core_ready & ~pick_snoop & (replay_count != 3'd0) & ~replay_busy;
  assign record_open = core_ready & ~pick_snoop & (replay_count == 3'd0) & ~rec_hold
                       & ((flush_state == FLUSH_IDLE) | (flush_state == FLUSH_DRAIN));
  assign pick_record = record_open & rec_valid;
  assign pick_walk = core_ready & ~pick_snoop & (flush_state == FLUSH_WALK) & ~walk_index[9];
  assign pick_any = pick_snoop | pick_replay | pick_record | pick_walk;

  assign snoop_take = pick_snoop;
  assign rec_ready = record_open;

  wire [41:0]  head_line;
  wire [1:0]   head_quarter;
  wire [127:0] head_data;

  assign head_line = pick_snoop ? snoop_line : (pick_replay ? replay_line[0] : rec_line);
  assign head_quarter = pick_replay ? replay_quarter[0] : rec_quarter;
  assign head_data = pick_replay ? replay_data[0] : rec_data;

  // P0 TO P3 REGISTERS
  wire gclk_p1;
  wire gclk_p2;
  wire gclk_p3;
  wire load_p1_data;
  wire load_p2_data;
  wire load_p3_data;

  assign load_p1_data = pick_replay | pick_record;
  assign load_p2_data = p1_valid & (p1_kind == KIND_RECORD);
  assign load_p3_data = p2_valid & (p2_kind == KIND_RECORD);

  cwb_icg u_icg_p1 (
    .clk     (clk),
    .en      (load_p1_data),
    .scan_en (scan_en),
    .gclk    (gclk_p1)
  );

  cwb_icg u_icg_p2 (
    .clk     (clk),
    .en      (load_p2_data),
    .scan_en (scan_en),
    .gclk    (gclk_p2)
  );

  cwb_icg u_icg_p3 (
    .clk     (clk),
    .en      (load_p3_data),
    .scan_en (scan_en),
    .gclk    (gclk_p3)
  );

  always @(posedge gclk_p1) begin
    p1_data <= head_data;
  end

  always @(posedge gclk_p2) begin
    p2_data <= p1_data;
  end

  always @(posedge gclk_p3) begin
    p3_data <= p2_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= pick_any;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always @(posedge clk) begin
    p1_kind <= pick_snoop ? KIND_SNOOP : (pick_walk ? KIND_WALK : KIND_RECORD);
    p1_line <= head_line;
    p1_quarter <= head_quarter;
    p1_id <= snoop_id;
    p1_replayed <= pick_replay;
    p1_way <= walk_index[1:0];
    p1_walk <= walk_index;
    p1_set <= pick_walk ? walk_index[8:2] : set_of(head_line);

    p2_kind <= p1_kind;
    p2_line <= p1_line;
    p2_quarter <= p1_quarter;
    p2_id <= p1_id;
    p2_replayed <= p1_replayed;
    p2_way <= p1_way;
    p2_walk <= p1_walk;
    p2_set <= p1_set;

    p3_kind <= p2_kind;
    p3_line <= p2_line;
    p3_quarter <= p2_quarter;
    p3_id <= p2_id;
    p3_replayed <= p2_replayed;
    p3_way <= p2_way;
    p3_walk <= p2_walk;
    p3_set <= p2_set;
  end

  // TAG MACROS
  // The write registers drive the write ports directly. P5 holds every word written on the last
  // edge, because a read sampled on the write edge returns the old word.
  reg  [3:0]  write_en;
  reg  [6:0]  write_set  [0:3];
  reg  [41:0] write_word [0:3];
  reg  [3:0]  write_full;         // 0: a response write of state and record bits only
  reg  [3:0]  p5_en;
  reg  [6:0]  p5_set     [0:3];
  reg  [41:0] p5_word    [0:3];
  reg  [3:0]  p5_full;
  wire [63:0] ram_data   [0:3];

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_way
      cwb_tag_ram u_ram (
        .clk     (clk),
        .rd_en   (p1_valid),
        .rd_addr (p1_set),
        .rd_data (ram_data[g]),
        .wr_en   (write_en[g]),
        .wr_addr (write_set[g]),
        .wr_data ({22'd0, write_word[g]}),
        .wr_mask (write_full[g] ? 64'hffff_ffff_ffff_ffff : STATE_MASK)
      );
    end
  endgenerate

  // P3 DECISION OUTPUTS
  reg         dec_write;
  reg  [1:0]  dec_way;
  reg  [41:0] dec_word;
  reg         dec_own_line;       // the word carries the operation's own line
  reg         dec_own_valid;
  reg  [5:0]  dec_own_index;
  reg         dec_push_valid;
  reg  [5:0]  dec_push_index;
  reg         dec_data;
  reg         dec_touch;
  reg         dec_replay;
  reg         dec_walk_retry;
  reg         dec_forward;

  // P2 BYPASS AND TAG COMPARE
  // Oldest to newest: macro, P5, the write registers, live tracker entries, the GO write taken in
  // this cycle (its entry is released now), and this cycle's P3 word. A push writes its line's
  // final invalid word when it starts, so its entry alone shows the line as pushing.
  reg  [41:0] p2_word       [0:3];
  reg  [3:0]  p2_hit;
  reg  [3:0]  p2_own_valid;
  reg  [5:0]  p2_own_index  [0:3];
  reg  [3:0]  p2_push_valid;
  reg  [5:0]  p2_push_index [0:3];
  wire        same_set;
  wire        same_line;

  assign view_set = p2_set;
  assign same_set = p3_valid & (p3_set == p2_set);
  assign same_line = p3_line == p2_line;

  always @(*) begin
    for (w = 0; w < 4; w = w + 1) begin
      p2_word[w] = ram_data[w][41:0];
      if (p5_en[w] && p5_set[w] == p2_set) begin
        p2_word[w][41:35] = p5_word[w][41:35];
        if (p5_full[w]) begin
          p2_word[w][34:0] = p5_word[w][34:0];
        end
      end
      if (write_en[w] && write_set[w] == p2_set) begin
        p2_word[w][41:35] = write_word[w][41:35];
        if (write_full[w]) begin
          p2_word[w][34:0] = write_word[w][34:0];
        end
      end
      p2_hit[w] = p2_word[w][41] & (p2_word[w][34:0] == p2_line[41:7]);

      p2_own_valid[w] = view_own_valid[w];
      p2_own_index[w] = view_own_index[6*w +: 6];
      p2_push_valid[w] = view_push_valid[w] & ~view_own_valid[w];
      p2_push_index[w] = view_push_index[6*w +: 6];
      if (view_own_valid[w]) begin
        p2_word[w][36:35] = view_own_owned[w] ? STATE_OWNED : STATE_PENDING;
        p2_word[w][40:37] = view_own_bits[4*w +: 4];
      end else if (view_push_valid[w]) begin
        p2_word[w][36:35] = STATE_PUSHING;
        p2_word[w][40:37] = view_push_bits[4*w +: 4];
      end

      if (resp_own_take && resp_own_way == w[1:0] && resp_own_set == p2_set) begin
        p2_word[w][36:35] = resp_own_state;
        p2_word[w][40:37] = resp_own_bits;
        p2_own_valid[w] = 1'b0;
        p2_push_valid[w] = resp_own_push;
        p2_push_index[w] = resp_own_push_index;
      end

      if (dec_write && dec_way == w[1:0] && same_set) begin
        p2_word[w] = dec_word;
        p2_hit[w] = dec_own_line ? same_line : p2_hit[w];
        p2_own_valid[w] = dec_own_valid;
        p2_own_index[w] = dec_own_index;
        p2_push_valid[w] = dec_push_valid;
        p2_push_index[w] = dec_push_index;
      end
    end
  end

  // REPLACEMENT STATE
  // Three pseudo-LRU bits a set: bit 0 points at the older way pair, bits 1 and 2 at the older way
  // of pair 0 and pair 1. P3 updates them; P2 reads them with P3's update bypassed.
  reg  [2:0] plru [0:127];
  reg  [2:0] p3_plru;
  reg  [2:0] dec_plru;
  wire [1:0] plru_victim;

  assign plru_victim = p3_plru[0] ? {1'b1, p3_plru[2]} : {1'b0, p3_plru[1]};

  always @(*) begin
    dec_plru = p3_plru;
    dec_plru[0] = ~dec_way[1];
    if (dec_way[1]) begin
      dec_plru[2] = ~dec_way[0];
    end else begin
      dec_plru[1] = ~dec_way[0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (k = 0; k < 128; k = k + 1) begin
        plru[k] <= 3'd0;
      end
    end else if (dec_touch) begin
      plru[p3_set] <= dec_plru;
    end
  end

  // P3 REGISTERS
  reg  [41:0] p3_word       [0:3];
  reg  [3:0]  p3_hit;
  reg  [3:0]  p3_own_valid;
  reg  [5:0]  p3_own_index  [0:3];
  reg  [3:0]  p3_push_valid;
  reg  [5:0]  p3_push_index [0:3];

  always @(posedge clk) begin
    for (w = 0; w < 4; w = w + 1) begin
      p3_word[w] <= p2_word[w];
      p3_own_index[w] <= p2_own_index[w];
      p3_push_index[w] <= p2_push_index[w];
    end
    p3_hit <= p2_hit;
    p3_own_valid <= p2_own_valid;
    p3_push_valid <= p2_push_valid;
    p3_plru <= (dec_touch && same_set) ? dec_plru : plru[p2_set];
  end

  // SNOOP READS NOT YET ISSUED
  // A record may not write a slot whose snoop read is still queued in the link or leaves P4 now.
  reg  [3:0] snoop_slot_busy;

  always @(*) begin
    for (w = 0; w < 4; w = w + 1) begin
      snoop_slot_busy[w] = snoop_read_valid & (snoop_read_row == {p3_set, w[0]}) & (snoop_read_pair == w[1]);
      for (k = 0; k < 4; k = k + 1) begin
        if (snoop_pending[10*k+9] && snoop_pending[10*k+8] == w[1]
            && snoop_pending[10*k +: 8] == {p3_set, w[0]}) begin
          snoop_slot_busy[w] = 1'b1;
        end
      end
    end
  end

  // P3 DECISION
  reg  [1:0] alloc_counter;       // spreads new lines over the four tag macros
  reg        hit_any;
  reg  [1:0] hit_way;
  reg  [1:0] hit_state;
  reg  [3:0] hit_bits;
  reg  [3:0] quarter_mask;
  reg  [3:0] fresh;               // invalid with no record bits
  reg  [3:0] released;            // invalid
  reg  [3:0] owned;
  reg        fresh_found;
  reg  [1:0] fresh_way;
  reg        released_found;
  reg  [1:0] released_way;
  reg        owned_found;
  reg  [1:0] owned_way;
  reg        pushing_found;       // a line of the set is being pushed, and its way frees first
  reg  [1:0] victim;
  reg  [1:0] target;
  reg  [1:0] target_state;
  reg  [3:0] target_bits;
  reg  [3:0] new_bits;
  reg  [1:0] rotated;
  wire [3:0] kept_bits;           // left by the line's last ownership, if another line took its way

  always @(*) begin
    hit_any = |p3_hit;
    hit_way = p3_hit[3] ? 2'd3 : (p3_hit[2] ? 2'd2 : (p3_hit[1] ? 2'd1 : 2'd0));
    hit_state = p3_word[hit_way][36:35];
    hit_bits = p3_word[hit_way][40:37];
    quarter_mask = 4'd1 << p3_quarter;

    fresh_found = 1'b0;
    fresh_way = 2'd0;
    released_found = 1'b0;
    released_way = 2'd0;
    owned_found = 1'b0;
    owned_way = 2'd0;
    pushing_found = 1'b0;
    for (w = 0; w < 4; w = w + 1) begin
      released[w] = p3_word[w][36:35] == STATE_INVALID;
      fresh[w] = released[w] & (p3_word[w][40:37] == 4'd0);
      owned[w] = p3_word[w][36:35] == STATE_OWNED;
      pushing_found = pushing_found | (p3_word[w][36:35] == STATE_PUSHING);
    end
    for (w = 3; w >= 0; w = w - 1) begin
      rotated = alloc_counter + w[1:0];
      if (fresh[rotated]) begin
        fresh_found = 1'b1;
        fresh_way = rotated;
      end
      if (released[w]) begin
        released_found = 1'b1;
        released_way = w[1:0];
      end
      if (owned[w]) begin
        owned_found = 1'b1;
        owned_way = w[1:0];
      end
    end
    victim = owned[plru_victim] ? plru_victim : owned_way;

    if (hit_any) begin
      target = hit_way;
      target_state = hit_state;
      target_bits = hit_bits;
    end else if (fresh_found) begin
      target = fresh_way;
      target_state = STATE_INVALID;
      target_bits = 4'd0;
    end else begin
      target = released_way;
      target_state = STATE_INVALID;
      target_bits = 4'd0;
    end
    new_bits = target_bits | quarter_mask;

    dec_write = 1'b0;
    dec_way = target;
    dec_word = {1'b1, new_bits, target_state, p3_line[41:7]};
    dec_own_line = 1'b1;
    dec_own_valid = p3_own_valid[target];
    dec_own_index = p3_own_index[target];
    dec_push_valid = 1'b0;
    dec_push_index = push_free_index;
    dec_data = 1'b0;
    dec_touch = 1'b0;
    dec_replay = 1'b0;
    dec_walk_retry = 1'b0;
    dec_forward = 1'b0;
    alloc_own = 1'b0;
    alloc_push = 1'b0;
    alloc_line = p3_line;
    alloc_way = target;
    alloc_bits = new_bits;
    merge_own = 1'b0;
    merge_own_index = p3_own_index[target];
    cancel_own = 1'b0;
    cancel_own_index = p3_own_index[target];
    snoop_push = 1'b0;
    snoop_push_index = p3_push_index[hit_way];

    if (p3_valid) begin
      case (p3_kind)
        KIND_SNOOP: begin
          // owned or pushing: forward the line and release it
          if (hit_any && (hit_state == STATE_OWNED || hit_state == STATE_PUSHING)) begin
            dec_forward = 1'b1;
            dec_write = 1'b1;
            dec_way = hit_way;
            dec_word = {1'b1, released_bits(hit_bits), STATE_INVALID, p3_line[41:7]};
            dec_own_valid = 1'b0;
            cancel_own = p3_own_valid[hit_way];
            cancel_own_index = p3_own_index[hit_way];
            snoop_push = p3_push_valid[hit_way];
          end
        end

        KIND_WALK: begin
          // push an owned line of the flush walk
          if (owned[p3_way]) begin
            if (push_free) begin
              dec_write = 1'b1;
              dec_way = p3_way;
              dec_word = {1'b1, p3_word[p3_way][40:37], STATE_PUSHING, p3_word[p3_way][34:0]};
              dec_own_line = 1'b0;
              dec_own_valid = 1'b0;
              dec_push_valid = 1'b1;
              alloc_push = 1'b1;
              alloc_line = line_of(p3_word[p3_way][34:0], p3_set);
              alloc_way = p3_way;
              alloc_bits = p3_word[p3_way][40:37];
              cancel_own = p3_own_valid[p3_way];
              cancel_own_index = p3_own_index[p3_way];
            end else begin
              dec_walk_retry = 1'b1;
            end
          end
        end

        default: begin
          if ((replay_count != 3'd0 && !p3_replayed)
              || (hit_any && hit_state == STATE_PUSHING) || snoop_slot_busy[target]) begin
            // records keep their order behind a replayed one, wait for a push to end, and wait
            // for the line read of a snoop to their slot
            dec_replay = 1'b1;
          end else if (!hit_any && !fresh_found && !released_found) begin
            // no free way: push the least recently used owned line, and the record waits
            dec_replay = 1'b1;
            if (owned_found && push_free && !pushing_found) begin
              dec_write = 1'b1;
              dec_way = victim;
              dec_word = {1'b1, p3_word[victim][40:37], STATE_PUSHING, p3_word[victim][34:0]};
              dec_own_line = 1'b0;
              dec_own_valid = 1'b0;
              dec_push_valid = 1'b1;
              alloc_push = 1'b1;
              alloc_line = line_of(p3_word[victim][34:0], p3_set);
              alloc_way = victim;
              alloc_bits = p3_word[victim][40:37];
              cancel_own = p3_own_valid[victim];
              cancel_own_index = p3_own_index[victim];
            end
          end else begin
            case (target_state)
              STATE_INVALID: begin
                // take ownership: RdOwn from a new ownership entry
                if (own_free) begin
                  dec_write = 1'b1;
                  dec_word = {1'b1, new_bits | kept_bits, STATE_PENDING, p3_line[41:7]};
                  dec_own_valid = 1'b1;
                  dec_own_index = own_free_index;
                  dec_data = 1'b1;
                  dec_touch = 1'b1;
                  alloc_own = 1'b1;
                  alloc_bits = new_bits | kept_bits;
                end else begin
                  dec_replay = 1'b1;
                end
              end
              STATE_PENDING: begin
                dec_write = 1'b1;
                dec_data = 1'b1;
                dec_touch = 1'b1;
                merge_own = p3_own_valid[target];
              end
              default: begin
                // owned: the fourth record starts the push
                if (new_bits == 4'hf && !push_free) begin
                  dec_replay = 1'b1;
                end else begin
                  dec_write = 1'b1;
                  dec_data = 1'b1;
                  dec_touch = 1'b1;
                  dec_own_valid = 1'b0;
                  cancel_own = p3_own_valid[target];
                  if (new_bits == 4'hf) begin
                    dec_word = {1'b1, new_bits, STATE_PUSHING, p3_line[41:7]};
                    dec_push_valid = 1'b1;
                    alloc_push = 1'b1;
                  end
                end
              end
            endcase
          end
        end
      endcase
    end
  end

  // RELEASED LINES
  // A new line that takes a released way moves that line's record bits into the table, and every
  // allocation takes its own line's bits back. The table is searched for the line at P2 and hands
  // P3 the bits in a flop, because a compare at P3 would join the bypass of P3's word into P2.
  wire keep_released;

  assign keep_released = alloc_own & ~hit_any & ~fresh_found;

  cwb_released_table #(
    .ENTRIES (RELEASED_ENTRIES)
  ) u_released (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .find_line  (p2_line),
    .found_bits (kept_bits),
    .take       (alloc_own),
    .keep       (keep_released),
    .keep_line  (line_of(p3_word[released_way][34:0], p3_set)),
    .keep_bits  (p3_word[released_way][40:37])
  );

  assign alloc_set = p3_set;
  assign alloc_fill_mask = quarter_mask;
  assign merge_quarter = quarter_mask;

  always @(posedge clk) begin
    if (rst) begin
      alloc_counter <= 2'd0;
    end else if (alloc_own) begin
      alloc_counter <= alloc_counter + 2'd1;
    end
  end

  // WRITE REGISTERS AND P5
  // P3's word goes first; a GO write takes a way that P3 leaves alone. A word that starts a push
  // is stored invalid, with the record bits that a released line keeps, while the bypass above
  // and then the push entry show the line as pushing until its data is sent.
  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : g_write
      assign way_busy[v] = dec_write & (dec_way == v);
    end
  endgenerate

  always @(posedge clk) begin
    for (w = 0; w < 4; w = w + 1) begin
      if (rst) begin
        write_en[w] <= 1'b0;
        p5_en[w] <= 1'b0;
      end else begin
        write_en[w] <= way_busy[w] | (resp_own_take & (resp_own_way == w[1:0])) | clearing;
        p5_en[w] <= write_en[w];
      end
      if (way_busy[w]) begin
        write_set[w] <= p3_set;
        write_word[w] <= (dec_word[36:35] == STATE_PUSHING)
                         ? {1'b1, released_bits(dec_word[40:37]), STATE_INVALID, dec_word[34:0]} : dec_word;
        write_full[w] <= 1'b1;
      end else if (resp_own_take && resp_own_way == w[1:0]) begin
        write_set[w] <= resp_own_set;
        write_word[w] <= resp_own_push ? {1'b1, released_bits(resp_own_bits), STATE_INVALID, 35'd0}
                                       : {1'b1, resp_own_bits, resp_own_state, 35'd0};
        write_full[w] <= 1'b0;
      end else begin
        write_set[w] <= clear_set;
        write_word[w] <= 42'd0;
        write_full[w] <= 1'b1;
      end
      p5_set[w] <= write_set[w];
      p5_word[w] <= write_word[w];
      p5_full[w] <= write_full[w];
    end
  end

  // P4: DATA WRITE, SNOOP ANSWER AND LINE READ
  wire gclk_p4;

  cwb_icg u_icg_p4 (
    .clk     (clk),
    .en      (dec_data),
    .scan_en (scan_en),
    .gclk    (gclk_p4)
  );

  always @(posedge gclk_p4) begin
    mrec_data <= p3_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      mrec_valid <= 1'b0;
      answer_valid <= 1'b0;
      snoop_read_valid <= 1'b0;
    end else begin
      mrec_valid <= dec_data;
      answer_valid <= p3_valid & (p3_kind == KIND_SNOOP);
      snoop_read_valid <= dec_forward;
    end
  end

  always @(posedge clk) begin
    mrec_pair <= dec_way[1];
    mrec_quarter <= p3_quarter;
    mrec_row <= {p3_set, dec_way[0]};
    answer_forward <= dec_forward;
    answer_id <= p3_id;
    snoop_read_pair <= hit_way[1];
    snoop_read_row <= {p3_set, hit_way[0]};
    snoop_read_id <= p3_id;
  end

  assign ev_record = mrec_valid;

  // REPLAY FIFO UPDATE
  wire       replay_in;
  wire       replay_out;
  wire [2:0] replay_slot;

  assign replay_in = dec_replay & ~p3_replayed;
  assign replay_out = p3_valid & (p3_kind == KIND_RECORD) & p3_replayed & ~dec_replay;
  assign replay_slot = replay_count - {2'b00, replay_out};

  always @(posedge clk) begin
    if (rst) begin
      replay_count <= 3'd0;
      replay_busy <= 1'b0;
    end else begin
      replay_count <= replay_slot + {2'b00, replay_in};
      if (pick_replay) begin
        replay_busy <= 1'b1;
      end else if (p3_valid & p3_replayed) begin
        replay_busy <= 1'b0;
      end
    end
  end

  assign replay_line[4] = 42'd0;
  assign replay_quarter[4] = 2'd0;
  assign replay_data[4] = 128'd0;

  generate
    for (v = 0; v < 4; v = v + 1) begin : g_replay
      reg  [41:0]  entry_line;
      reg  [1:0]   entry_quarter;
      reg  [127:0] entry_data;
      wire         entry_gclk;
      wire         entry_new;
      wire         entry_load;

      assign entry_new = replay_in & (replay_slot == v);
      assign entry_load = entry_new | (replay_out & (v < 3));

      cwb_icg u_icg_replay (
        .clk     (clk),
        .en      (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always @(posedge entry_gclk) begin
        entry_line <= entry_new ? p3_line : replay_line[v + 1];
        entry_quarter <= entry_new ? p3_quarter : replay_quarter[v + 1];
        entry_data <= entry_new ? p3_data : replay_data[v + 1];
      end

      assign replay_line[v] = entry_line;
      assign replay_quarter[v] = entry_quarter;
      assign replay_data[v] = entry_data;
    end
  endgenerate

  // FLUSH
  // Drain accepted records, walk every set and way through the head pushing owned lines, then wait
  // until no tracker entry is left; a GO during the flush pushes its line.
  wire records_in_flight;
  wire walk_in_flight;
  wire ops_in_flight;

  assign records_in_flight = (p1_valid & (p1_kind == KIND_RECORD)) | (p2_valid & (p2_kind == KIND_RECORD))
                             | (p3_valid & (p3_kind == KIND_RECORD));
  assign walk_in_flight = (p1_valid & (p1_kind == KIND_WALK)) | (p2_valid & (p2_kind == KIND_WALK))
                          | (p3_valid & (p3_kind == KIND_WALK));
  assign ops_in_flight = p1_valid | p2_valid | p3_valid;
  assign flush_busy = flush_state != FLUSH_IDLE;
  assign flush_active = flush_busy;

  always @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      walk_index <= 10'd0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (!rec_valid && replay_count == 3'd0 && !records_in_flight) begin
            flush_state <= FLUSH_WALK;
            walk_index <= 10'd0;
          end
        end
        FLUSH_WALK: begin
          // A retry rewinds the walk only when no older retry has rewound it further, because
          // the steps behind a retry are issued again anyway.
          if (dec_walk_retry && p3_walk < walk_index) begin
            walk_index <= p3_walk;
          end else if (pick_walk) begin
            walk_index <= walk_index + 10'd1;
          end else if (walk_index[9] && !walk_in_flight) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        default: begin
          if (tracker_idle && !ops_in_flight) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

endmodule
