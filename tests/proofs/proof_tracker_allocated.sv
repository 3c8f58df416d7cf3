// The tracker views and writes only ways that were allocated since reset, checked for one free set.
module proof_tracker_allocated (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         flush_active,
  input  wire [6:0]   view_set,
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
  input  wire [3:0]   way_busy,
  input  wire [125:0] check_line,
  input  wire         own_req_take,
  input  wire         push_req_take,
  input  wire         rsp_valid,
  input  wire [1:0]   rsp_opcode,
  input  wire [6:0]   rsp_tag,
  input  wire [6:0]   rdata_tag,
  input  wire         rdata_held,
  input  wire         rdata_move,
  input  wire         fill_done,
  input  wire         pull_take,
  input  wire         push_sent,
  input  wire [5:0]   push_sent_index
);

  // The set checked; the proof script makes it a free constant.
  wire [6:0] tracked_set;

  wire [3:0]  view_own_valid;
  wire [3:0]  view_push_valid;
  wire [1:0]  resp_own_way;
  wire [6:0]  resp_own_set;
  wire        resp_own_take;

  cwb_tracker #(
    .TRACKER_ENTRIES (24)
  ) tracker (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .flush_active        (flush_active),
    .tracker_idle        (),
    .view_set            (view_set),
    .view_own_valid      (view_own_valid),
    .view_own_index      (),
    .view_own_owned      (),
    .view_own_bits       (),
    .view_push_valid     (view_push_valid),
    .view_push_index     (),
    .view_push_bits      (),
    .own_free            (),
    .own_free_index      (),
    .push_free           (),
    .push_free_index     (),
    .alloc_own           (alloc_own),
    .alloc_push          (alloc_push),
    .alloc_line          (alloc_line),
    .alloc_set           (alloc_set),
    .alloc_way           (alloc_way),
    .alloc_bits          (alloc_bits),
    .alloc_fill_mask     (alloc_fill_mask),
    .merge_own           (merge_own),
    .merge_own_index     (merge_own_index),
    .merge_quarter       (merge_quarter),
    .cancel_own          (cancel_own),
    .cancel_own_index    (cancel_own_index),
    .snoop_push          (snoop_push),
    .snoop_push_index    (snoop_push_index),
    .way_busy            (way_busy),
    .resp_own_way        (resp_own_way),
    .resp_own_set        (resp_own_set),
    .resp_own_state      (),
    .resp_own_bits       (),
    .resp_own_push       (),
    .resp_own_push_index (),
    .resp_own_take       (resp_own_take),
    .check_line          (check_line),
    .check_wait          (),
    .own_req_valid       (),
    .own_req_index       (),
    .own_req_line        (),
    .own_req_take        (own_req_take),
    .push_req_valid      (),
    .push_req_index      (),
    .push_req_line       (),
    .push_req_take       (push_req_take),
    .own_room            (),
    .rsp_valid           (rsp_valid),
    .rsp_opcode          (rsp_opcode),
    .rsp_tag             (rsp_tag),
    .rdata_tag           (rdata_tag),
    .rdata_held          (rdata_held),
    .rdata_move          (rdata_move),
    .fill_valid          (),
    .fill_pair           (),
    .fill_row            (),
    .fill_need           (),
    .fill_done           (fill_done),
    .pull_valid          (),
    .pull_index          (),
    .pull_pair           (),
    .pull_row            (),
    .pull_bogus          (),
    .pull_take           (pull_take),
    .push_sent           (push_sent),
    .push_sent_index     (push_sent_index),
    .err_link            (),
    .err_link_tag        ()
  );

  // ALLOCATIONS SINCE RESET
  reg       allocated;
  reg [3:0] allocated_way;

  always @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
      allocated_way <= 4'd0;
    end else if (alloc_own || alloc_push) begin
      allocated <= 1'b1;
      if (alloc_set == tracked_set) begin
        allocated_way[alloc_way] <= 1'b1;
      end
    end
  end

  // scan_en is high only in scan shift, where every gated register loads and the function stops.
  always @(*) begin
    assume (!scan_en);
  end

  // OUTPUTS
  always @(*) begin
    assert (!resp_own_take || allocated);
    assert (!resp_own_take || resp_own_set != tracked_set || allocated_way[resp_own_way]);
    assert (!(|view_own_valid) || allocated);
    assert (!(|view_push_valid) || allocated);
    assert (view_set != tracked_set || (view_own_valid & ~allocated_way) == 4'd0);
    assert (view_set != tracked_set || (view_push_valid & ~allocated_way) == 4'd0);
  end

  // ENTRIES
  genvar e;
  generate
    for (e = 0; e < 24; e = e + 1) begin : g_entry
      always @(*) begin
        assert (!tracker.own_valid[e] || allocated);
        assert (!tracker.push_valid[e] || allocated);
        assert (!tracker.own_valid[e] || tracker.g_address[e].own_set_reg != tracked_set
                || allocated_way[tracker.g_address[e].own_way_reg]);
        assert (!tracker.push_valid[e] || tracker.g_address[e].push_set_reg != tracked_set
                || allocated_way[tracker.g_address[e].push_way_reg]);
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
