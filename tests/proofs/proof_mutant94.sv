// Miter of the tracker against its mutant 94, which also updates push_pulled[17] during a core reset.
module proof_mutant94 (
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

  // OUTPUTS OF BOTH
  localparam W = 269;
  wire [W-1:0] gold_out;
  wire [W-1:0] gate_out;

  `define TRACKER_PORTS(name) \
    .clk (clk), .rst (rst), .scan_en (scan_en), .flush_active (flush_active), \
    .tracker_idle (name``_out[0]), .view_set (view_set), \
    .view_own_valid (name``_out[4:1]), .view_own_index (name``_out[28:5]), .view_own_owned (name``_out[32:29]), \
    .view_own_bits (name``_out[48:33]), .view_push_valid (name``_out[52:49]), .view_push_index (name``_out[76:53]), \
    .view_push_bits (name``_out[92:77]), \
    .own_free (name``_out[93]), .own_free_index (name``_out[99:94]), .push_free (name``_out[100]), \
    .push_free_index (name``_out[106:101]), \
    .alloc_own (alloc_own), .alloc_push (alloc_push), .alloc_line (alloc_line), .alloc_set (alloc_set), \
    .alloc_way (alloc_way), .alloc_bits (alloc_bits), .alloc_fill_mask (alloc_fill_mask), .merge_own (merge_own), \
    .merge_own_index (merge_own_index), .merge_quarter (merge_quarter), .cancel_own (cancel_own), \
    .cancel_own_index (cancel_own_index), \
    .snoop_push (snoop_push), .snoop_push_index (snoop_push_index), .way_busy (way_busy), \
    .resp_own_way (name``_out[108:107]), .resp_own_set (name``_out[115:109]), .resp_own_state (name``_out[117:116]), \
    .resp_own_bits (name``_out[121:118]), .resp_own_push (name``_out[122]), .resp_own_push_index (name``_out[128:123]), \
    .resp_own_take (name``_out[129]), \
    .check_line (check_line), .check_wait (name``_out[130]), \
    .own_req_valid (name``_out[131]), .own_req_index (name``_out[137:132]), .own_req_line (name``_out[179:138]), \
    .own_req_take (own_req_take), \
    .push_req_valid (name``_out[180]), .push_req_index (name``_out[186:181]), .push_req_line (name``_out[228:187]), \
    .push_req_take (push_req_take), .own_room (name``_out[268]), \
    .rsp_valid (rsp_valid), .rsp_opcode (rsp_opcode), .rsp_tag (rsp_tag), .rdata_tag (rdata_tag), \
    .rdata_held (rdata_held), .rdata_move (rdata_move), \
    .fill_valid (name``_out[229]), .fill_pair (name``_out[230]), .fill_row (name``_out[238:231]), \
    .fill_need (name``_out[242:239]), .fill_done (fill_done), \
    .pull_valid (name``_out[243]), .pull_index (name``_out[249:244]), .pull_pair (name``_out[250]), \
    .pull_row (name``_out[258:251]), .pull_bogus (name``_out[259]), .pull_take (pull_take), \
    .push_sent (push_sent), .push_sent_index (push_sent_index), \
    .err_link (name``_out[260]), .err_link_tag (name``_out[267:261])

  cwb_tracker #(.TRACKER_ENTRIES (24)) gold (`TRACKER_PORTS(gold));
  cwb_tracker_mutant #(.TRACKER_ENTRIES (24)) gate (`TRACKER_PORTS(gate));

  // Both start from zeros. Every output is compared in every cycle. The state of the two copies is
  // the same, except push_pulled[17] while push entry 17 is free, where nothing reads it; stating
  // this for every register makes the claim inductive.
  always @(*) begin
    assert (gold_out == gate_out);
    assert (gold.own_valid == gate.own_valid && gold.own_data == gate.own_data && gold.own_go == gate.own_go);
    assert (gold.own_filled == gate.own_filled && gold.own_bits == gate.own_bits && gold.own_fill == gate.own_fill);
    assert (gold.push_valid == gate.push_valid && gold.push_snooped == gate.push_snooped);
    assert ((gold.push_pulled ^ gate.push_pulled) == 24'd0 || ((gold.push_pulled ^ gate.push_pulled) == 24'(1 << 17)
            && !gold.push_valid[17]));
    assert (gold.own_free == gate.own_free && gold.own_free_index == gate.own_free_index);
    assert (gold.push_free == gate.push_free && gold.push_free_index == gate.push_free_index);
    assert (gold.own_pointer == gate.own_pointer && gold.own_pointer_valid == gate.own_pointer_valid);
    assert (gold.fill_error == gate.fill_error && gold.fill_index == gate.fill_index && gold.fill_need == gate.fill_need);
    assert (gold.fill_pair == gate.fill_pair && gold.fill_row == gate.fill_row && gold.fill_valid == gate.fill_valid);
    assert (gold.err_link == gate.err_link && gold.err_link_tag == gate.err_link_tag);
    assert (gold.u_own_requests.count == gate.u_own_requests.count);
    assert (gold.u_own_requests.entry == gate.u_own_requests.entry);
    assert (gold.u_push_requests.count == gate.u_push_requests.count);
    assert (gold.u_push_requests.entry == gate.u_push_requests.entry);
    assert (gold.u_pulls.count == gate.u_pulls.count);
    assert (gold.u_pulls.entry == gate.u_pulls.entry);
  end

  genvar a;
  generate
    for (a = 0; a < 24; a = a + 1) begin : g_entry
      always @(*) begin
        assert (gold.g_address[a].own_line_reg == gate.g_address[a].own_line_reg);
        assert (gold.g_address[a].own_set_reg == gate.g_address[a].own_set_reg);
        assert (gold.g_address[a].own_way_reg == gate.g_address[a].own_way_reg);
        assert (gold.g_address[a].push_line_reg == gate.g_address[a].push_line_reg);
        assert (gold.g_address[a].push_set_reg == gate.g_address[a].push_set_reg);
        assert (gold.g_address[a].push_way_reg == gate.g_address[a].push_way_reg);
        assert (gold.g_address[a].push_bits_reg == gate.g_address[a].push_bits_reg);
        assert (gold.g_address[a].u_icg_own.u_cell.enable_latch == gate.g_address[a].u_icg_own.u_cell.enable_latch);
        assert (gold.g_address[a].u_icg_push.u_cell.enable_latch == gate.g_address[a].u_icg_push.u_cell.enable_latch);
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
