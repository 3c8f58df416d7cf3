// Miter of the tag pipeline against its mutant 104, which resets the pseudo-LRU bits to 3'b111.
module proof_mutant104 (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // RECORDS, SNOOPS AND FLUSH
  input  wire         rec_valid,
  input  wire [41:0]  rec_line,
  input  wire [1:0]   rec_quarter,
  input  wire [127:0] rec_data,
  input  wire         rec_hold,
  input  wire         snoop_valid,
  input  wire [41:0]  snoop_line,
  input  wire [6:0]   snoop_id,
  input  wire [39:0]  snoop_pending,
  input  wire         flush_start,

  // TRACKER OUTPUTS
  input  wire         tracker_idle,
  input  wire [3:0]   view_own_valid,
  input  wire [23:0]  view_own_index,
  input  wire [3:0]   view_own_owned,
  input  wire [15:0]  view_own_bits,
  input  wire [3:0]   view_push_valid,
  input  wire [23:0]  view_push_index,
  input  wire [15:0]  view_push_bits,
  input  wire         own_free,
  input  wire [5:0]   own_free_index,
  input  wire         push_free,
  input  wire [5:0]   push_free_index,
  input  wire [1:0]   resp_own_way,
  input  wire [6:0]   resp_own_set,
  input  wire [1:0]   resp_own_state,
  input  wire [3:0]   resp_own_bits,
  input  wire         resp_own_push,
  input  wire [5:0]   resp_own_push_index,
  input  wire         resp_own_take
);

  localparam [1:0] KIND_SNOOP = 2'd1;
  localparam [1:0] KIND_WALK = 2'd2;

  // The one set whose tag words are kept; the proof script makes it a free constant.
  wire [6:0] tracked_set;

  // OUTPUTS OF BOTH
  `define TAG_PIPE_WIRES(name) \
    wire         name``_core_ready; \
    wire         name``_rec_ready; \
    wire         name``_snoop_take; \
    wire         name``_answer_valid; \
    wire         name``_answer_forward; \
    wire [6:0]   name``_answer_id; \
    wire         name``_snoop_read_valid; \
    wire         name``_snoop_read_pair; \
    wire [7:0]   name``_snoop_read_row; \
    wire [6:0]   name``_snoop_read_id; \
    wire         name``_mrec_valid; \
    wire         name``_mrec_pair; \
    wire [1:0]   name``_mrec_quarter; \
    wire [7:0]   name``_mrec_row; \
    wire [127:0] name``_mrec_data; \
    wire         name``_flush_busy; \
    wire         name``_flush_active; \
    wire [6:0]   name``_view_set; \
    wire         name``_alloc_own; \
    wire         name``_alloc_push; \
    wire [41:0]  name``_alloc_line; \
    wire [6:0]   name``_alloc_set; \
    wire [1:0]   name``_alloc_way; \
    wire [3:0]   name``_alloc_bits; \
    wire [3:0]   name``_alloc_fill_mask; \
    wire         name``_merge_own; \
    wire [5:0]   name``_merge_own_index; \
    wire [3:0]   name``_merge_quarter; \
    wire         name``_cancel_own; \
    wire [5:0]   name``_cancel_own_index; \
    wire         name``_snoop_push; \
    wire [5:0]   name``_snoop_push_index; \
    wire [3:0]   name``_way_busy; \
    wire         name``_ev_record;

  `define TAG_PIPE_VALUES(name) \
    {name``_core_ready, name``_rec_ready, name``_snoop_take, name``_answer_valid, name``_answer_forward, \
     name``_answer_id, name``_snoop_read_valid, name``_snoop_read_pair, name``_snoop_read_row, \
     name``_snoop_read_id, name``_mrec_valid, name``_mrec_pair, name``_mrec_quarter, name``_mrec_row, \
     name``_mrec_data, name``_flush_busy, name``_flush_active, name``_view_set, name``_alloc_own, \
     name``_alloc_push, name``_alloc_line, name``_alloc_set, name``_alloc_way, name``_alloc_bits, \
     name``_alloc_fill_mask, name``_merge_own, name``_merge_own_index, name``_merge_quarter, \
     name``_cancel_own, name``_cancel_own_index, \
     name``_snoop_push, name``_snoop_push_index, name``_way_busy, name``_ev_record}

  `define TAG_PIPE_PORTS(name) \
    .clk (clk), .rst (rst), .scan_en (scan_en), .core_ready (name``_core_ready), \
    .rec_valid (rec_valid), .rec_ready (name``_rec_ready), .rec_line (rec_line), .rec_quarter (rec_quarter), \
    .rec_data (rec_data), .rec_hold (rec_hold), \
    .snoop_valid (snoop_valid), .snoop_line (snoop_line), .snoop_id (snoop_id), .snoop_take (name``_snoop_take), \
    .snoop_pending (snoop_pending), .answer_valid (name``_answer_valid), .answer_forward (name``_answer_forward), \
    .answer_id (name``_answer_id), .snoop_read_valid (name``_snoop_read_valid), \
    .snoop_read_pair (name``_snoop_read_pair), .snoop_read_row (name``_snoop_read_row), \
    .snoop_read_id (name``_snoop_read_id), \
    .mrec_valid (name``_mrec_valid), .mrec_pair (name``_mrec_pair), .mrec_quarter (name``_mrec_quarter), \
    .mrec_row (name``_mrec_row), .mrec_data (name``_mrec_data), \
    .flush_start (flush_start), .flush_busy (name``_flush_busy), .flush_active (name``_flush_active), \
    .tracker_idle (tracker_idle), \
    .view_set (name``_view_set), .view_own_valid (view_own_valid), .view_own_index (view_own_index), \
    .view_own_owned (view_own_owned), .view_own_bits (view_own_bits), .view_push_valid (view_push_valid), \
    .view_push_index (view_push_index), .view_push_bits (view_push_bits), \
    .own_free (own_free), .own_free_index (own_free_index), .push_free (push_free), \
    .push_free_index (push_free_index), \
    .alloc_own (name``_alloc_own), .alloc_push (name``_alloc_push), .alloc_line (name``_alloc_line), \
    .alloc_set (name``_alloc_set), .alloc_way (name``_alloc_way), .alloc_bits (name``_alloc_bits), \
    .alloc_fill_mask (name``_alloc_fill_mask), .merge_own (name``_merge_own), \
    .merge_own_index (name``_merge_own_index), .merge_quarter (name``_merge_quarter), \
    .cancel_own (name``_cancel_own), .cancel_own_index (name``_cancel_own_index), \
    .snoop_push (name``_snoop_push), .snoop_push_index (name``_snoop_push_index), \
    .way_busy (name``_way_busy), \
    .resp_own_way (resp_own_way), .resp_own_set (resp_own_set), .resp_own_state (resp_own_state), \
    .resp_own_bits (resp_own_bits), .resp_own_push (resp_own_push), .resp_own_push_index (resp_own_push_index), \
    .resp_own_take (resp_own_take), \
    .ev_record (name``_ev_record)

  `TAG_PIPE_WIRES(gold)
  `TAG_PIPE_WIRES(gate)

  cwb_tag_pipe gold (`TAG_PIPE_PORTS(gold));
  cwb_tag_pipe_mutant gate (`TAG_PIPE_PORTS(gate));

  // ALLOCATIONS SINCE RESET
  // A touch updates the pseudo-LRU bits of the way that it allocates or merges into.
  reg       allocated;
  reg [3:0] allocated_way;
  reg [3:0] touched;

  always @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
      allocated_way <= 4'd0;
    end else if (gold_alloc_own || gold_alloc_push) begin
      allocated <= 1'b1;
      if (gold_alloc_set == tracked_set) begin
        allocated_way[gold_alloc_way] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      touched <= 4'd0;
    end else if (gold.dec_touch && gold.p3_set == tracked_set) begin
      touched[gold.dec_way] <= 1'b1;
    end
  end

  // ASSUMPTIONS
  // scan_en is high only in scan shift, where every gated register loads and the function stops.
  // Each macro copy keeps the tracked set, and both copies of a way read the same free data for
  // any other set. An eviction in another set is assumed to pick the same way in both copies:
  // the first eviction that does not is in some set, and the proof for that set as the tracked
  // one rejects it, so the assumption holds up to the first difference.
  wire gold_evicts;

  assign gold_evicts = gold.p3_valid && gold.p3_kind != KIND_SNOOP && gold.p3_kind != KIND_WALK
                       && gold.alloc_push && !gold.dec_touch;

  always @(*) begin
    assume (!scan_en);
    assume (!gold_evicts || gold.p3_set == tracked_set || gold.victim == gate.victim);
  end

  // The tracker, fed by the gold copy, views and writes only ways allocated since reset. Its own
  // proof states the same lines as assertions.
  always @(*) begin
    assume (!resp_own_take || allocated);
    assume (!resp_own_take || resp_own_set != tracked_set || allocated_way[resp_own_way]);
    assume (!(|view_own_valid) || allocated);
    assume (!(|view_push_valid) || allocated);
    assume (gold_view_set != tracked_set || (view_own_valid & ~allocated_way) == 4'd0);
    assume (gold_view_set != tracked_set || (view_push_valid & ~allocated_way) == 4'd0);
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_way
      always @(*) begin
        assume (gold.g_way[g].u_ram.u_macro.tracked_set == tracked_set);
        assume (gate.g_way[g].u_ram.u_macro.tracked_set == tracked_set);
        assume (gold.g_way[g].u_ram.u_macro.other_word == gate.g_way[g].u_ram.u_macro.other_word);
      end
    end
  endgenerate

  // EQUAL STATE
  // Every output is compared in every cycle, and every register but the pseudo-LRU bits is equal.
  always @(*) begin
    assert (`TAG_PIPE_VALUES(gold) == `TAG_PIPE_VALUES(gate));
    assert (gold.clearing == gate.clearing && gold.clear_set == gate.clear_set);
    assert (gold.p1_valid == gate.p1_valid && gold.p1_kind == gate.p1_kind && gold.p1_line == gate.p1_line);
    assert (gold.p1_quarter == gate.p1_quarter && gold.p1_id == gate.p1_id && gold.p1_replayed == gate.p1_replayed);
    assert (gold.p1_way == gate.p1_way && gold.p1_walk == gate.p1_walk && gold.p1_set == gate.p1_set);
    assert (gold.p1_data == gate.p1_data);
    assert (gold.p2_valid == gate.p2_valid && gold.p2_kind == gate.p2_kind && gold.p2_line == gate.p2_line);
    assert (gold.p2_quarter == gate.p2_quarter && gold.p2_id == gate.p2_id && gold.p2_replayed == gate.p2_replayed);
    assert (gold.p2_way == gate.p2_way && gold.p2_walk == gate.p2_walk && gold.p2_set == gate.p2_set);
    assert (gold.p2_data == gate.p2_data);
    assert (gold.p3_valid == gate.p3_valid && gold.p3_kind == gate.p3_kind && gold.p3_line == gate.p3_line);
    assert (gold.p3_quarter == gate.p3_quarter && gold.p3_id == gate.p3_id && gold.p3_replayed == gate.p3_replayed);
    assert (gold.p3_way == gate.p3_way && gold.p3_walk == gate.p3_walk && gold.p3_set == gate.p3_set);
    assert (gold.p3_data == gate.p3_data);
    assert (gold.replay_count == gate.replay_count && gold.replay_busy == gate.replay_busy);
    assert (gold.flush_state == gate.flush_state && gold.walk_index == gate.walk_index);
    assert (gold.write_en == gate.write_en && gold.write_full == gate.write_full);
    assert (gold.write_set == gate.write_set && gold.write_word == gate.write_word);
    assert (gold.p5_en == gate.p5_en && gold.p5_full == gate.p5_full);
    assert (gold.p5_set == gate.p5_set && gold.p5_word == gate.p5_word);
    assert (gold.p3_word == gate.p3_word && gold.p3_hit == gate.p3_hit);
    assert (gold.p3_own_valid == gate.p3_own_valid && gold.p3_own_index == gate.p3_own_index);
    assert (gold.p3_push_valid == gate.p3_push_valid && gold.p3_push_index == gate.p3_push_index);
    assert (gold.alloc_counter == gate.alloc_counter);
    assert (gold.mrec_data == gate.mrec_data && gold.answer_id == gate.answer_id);
    assert (gold.u_icg_p1.u_cell.enable_latch == gate.u_icg_p1.u_cell.enable_latch);
    assert (gold.u_icg_p2.u_cell.enable_latch == gate.u_icg_p2.u_cell.enable_latch);
    assert (gold.u_icg_p3.u_cell.enable_latch == gate.u_icg_p3.u_cell.enable_latch);
    assert (gold.u_icg_p4.u_cell.enable_latch == gate.u_icg_p4.u_cell.enable_latch);
    assert (gold.u_released.valid == gate.u_released.valid && gold.u_released.found == gate.u_released.found);
    assert (gold.u_released.found_bits == gate.u_released.found_bits);
  end

  for (g = 0; g < 16; g = g + 1) begin : g_released_equal
    always @(*) begin
      assert (gold.u_released.g_entry[g].line_reg == gate.u_released.g_entry[g].line_reg);
      assert (gold.u_released.g_entry[g].bits_reg == gate.u_released.g_entry[g].bits_reg);
      assert (gold.u_released.g_entry[g].u_icg.u_cell.enable_latch
              == gate.u_released.g_entry[g].u_icg.u_cell.enable_latch);
    end
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_equal
      always @(*) begin
        assert (gold.g_way[g].u_ram.u_macro.word == gate.g_way[g].u_ram.u_macro.word);
        assert (gold.g_way[g].u_ram.u_macro.rdata_out == gate.g_way[g].u_ram.u_macro.rdata_out);
        assert (gold.g_replay[g].entry_line == gate.g_replay[g].entry_line);
        assert (gold.g_replay[g].entry_quarter == gate.g_replay[g].entry_quarter);
        assert (gold.g_replay[g].entry_data == gate.g_replay[g].entry_data);
        assert (gold.g_replay[g].u_icg_replay.u_cell.enable_latch
                == gate.g_replay[g].u_icg_replay.u_cell.enable_latch);
      end
    end
  endgenerate

  // PSEUDO-LRU BITS OF THE TRACKED SET
  // A bit of the two copies may differ only while no way under it was allocated since reset.
  // P3 holds the bits of its set, with its own update of the cycle before bypassed.
  wire [2:0] plru_gold;
  wire [2:0] plru_gate;
  wire [2:0] plru_differ;

  assign plru_gold = gold.plru[tracked_set];
  assign plru_gate = gate.plru[tracked_set];
  assign plru_differ = plru_gold ^ plru_gate;

  always @(*) begin
    assert (!plru_differ[0] || touched == 4'd0);
    assert (!plru_differ[1] || touched[1:0] == 2'd0);
    assert (!plru_differ[2] || touched[3:2] == 2'd0);
    assert (!gold.p3_valid || gold.p3_set != tracked_set || gold.p3_plru == plru_gold);
    assert (!gate.p3_valid || gate.p3_set != tracked_set || gate.p3_plru == plru_gate);
  end

  // NO OPERATION BEFORE THE TAG CLEAR ENDS
  always @(*) begin
    assert (!gold.clearing || !gold.core_ready);
    assert (gold.core_ready || (!gold.p1_valid && !gold.p2_valid && !gold.p3_valid));
    assert (gold.core_ready || !allocated);
    assert ((allocated_way & ~touched) == 4'd0);
  end

  // A WAY OF THE TRACKED SET IS INVALID UNTIL ALLOCATED
  // Wherever a tag word of the tracked set can come from, a state other than invalid means that
  // its way was allocated since reset, except in the macro before the tag clear has reached it.
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_state
      wire [63:0] word;
      wire [63:0] read_word;
      wire        clear_pending;

      assign word = gold.g_way[g].u_ram.u_macro.word;
      assign read_word = gold.g_way[g].u_ram.u_macro.rdata_out;
      assign clear_pending = (gold.clearing && gold.clear_set <= tracked_set)
                             || (gold.write_en[g] && gold.write_set[g] == tracked_set && !gold.write_word[g][41]);

      always @(*) begin
        assert (!gold.write_en[g] || gold.write_word[g][41] || gold.write_word[g] == 42'd0);
        assert (!gold.write_en[g] || gold.write_word[g][41] || (!gold.p1_valid && !gold.p2_valid && !gold.p3_valid));
        assert (word[36:35] == 2'd0 || touched[g] || clear_pending);
        assert (!gold.write_en[g] || gold.write_set[g] != tracked_set || gold.write_word[g][36:35] == 2'd0
                || touched[g]);
        assert (!gold.p5_en[g] || gold.p5_set[g] != tracked_set || gold.p5_word[g][36:35] == 2'd0 || touched[g]);
        assert (!gold.p2_valid || gold.p2_set != tracked_set || read_word[36:35] == 2'd0 || touched[g]);
        assert (!gold.p3_valid || gold.p3_set != tracked_set || gold.p3_word[g][36:35] == 2'd0 || touched[g]);
      end
    end
  endgenerate

endmodule

// The kit's clock gate: the enable is latched while the clock is low.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
