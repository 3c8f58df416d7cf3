// Completion writeback engine of one coherent-attach link.
module nectarine_cwb #(
  parameter TRACKER_ENTRIES = 24
) (
  // CLOCKS, RESETS AND TEST
  input  wire          clk,
  input  wire          rst_n,
  input  wire          ring_clk,
  input  wire          ring_rst_n,
  input  wire          scan_en,
  input  wire [7:0]    scan_in,
  output wire [7:0]    scan_out,

  // ENGINE PORTS
  input  wire [7:0]    eng_valid,
  output wire [7:0]    eng_ready,
  input  wire [383:0]  eng_addr,
  input  wire [1023:0] eng_record,

  // LINK REQUEST AND RESPONSE
  output wire          link_req_valid,
  input  wire          link_req_ready,
  output wire [1:0]    link_req_opcode,
  output wire [41:0]   link_req_line,
  output wire [6:0]    link_req_tag,
  input  wire          link_rsp_valid,
  output wire          link_rsp_ready,
  input  wire [1:0]    link_rsp_opcode,
  input  wire [6:0]    link_rsp_tag,

  // LINK DATA
  input  wire          link_rdata_valid,
  output wire          link_rdata_ready,
  input  wire [511:0]  link_rdata,
  input  wire [6:0]    link_rdata_tag,
  output wire          link_wdata_valid,
  input  wire          link_wdata_ready,
  output wire [511:0]  link_wdata,
  output wire [6:0]    link_wdata_tag,
  output wire          link_wdata_snoop,
  output wire          link_wdata_bogus,

  // SNOOPS
  input  wire          snp_req_valid,
  output wire          snp_req_ready,
  input  wire [1:0]    snp_req_opcode,
  input  wire [41:0]   snp_req_line,
  input  wire [6:0]    snp_req_id,
  output wire          snp_rsp_valid,
  input  wire          snp_rsp_ready,
  output wire [1:0]    snp_rsp_opcode,
  output wire [6:0]    snp_rsp_id,

  // REGISTER RING
  input  wire          ring_in_valid,
  output wire          ring_in_ready,
  input  wire [47:0]   ring_in,
  output wire          ring_out_valid,
  input  wire          ring_out_ready,
  output wire [47:0]   ring_out,
  input  wire [3:0]    ring_node_id
);

  // The chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESETS
  wire rst;
  wire ring_rst;

  cwb_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  cwb_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (ring_rst)
  );

  // REGISTER RING AND REGISTERS
  wire        reg_req;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [1:0]  reg_status;
  wire        core_ready;
  wire        enable;
  wire        flush_start;
  wire        flush_busy;
  wire        ev_record;
  wire        ev_push;
  wire        ev_snoop;
  wire        ev_stall;
  wire        err_misaligned;
  wire [2:0]  err_port;
  wire [47:0] err_addr;
  wire        err_link;
  wire [6:0]  err_link_tag;

  cwb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out       (ring_out),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status),
    .core_ready     (core_ready)
  );

  cwb_regs #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_regs (
    .clk            (clk),
    .rst            (rst),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status),
    .enable         (enable),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
    .core_ready     (core_ready),
    .ev_record      (ev_record),
    .ev_push        (ev_push),
    .ev_snoop       (ev_snoop),
    .ev_stall       (ev_stall),
    .err_misaligned (err_misaligned),
    .err_port       (err_port),
    .err_addr       (err_addr),
    .err_link       (err_link),
    .err_link_tag   (err_link_tag)
  );

  // RECORD INGRESS
  wire         rec_valid;
  wire         rec_ready;
  wire [2:0]   rec_port;
  wire [47:0]  rec_addr;
  wire [127:0] rec_data;

  cwb_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .enable         (enable),
    .core_ready     (core_ready),
    .flush_busy     (flush_busy),
    .eng_valid      (eng_valid),
    .eng_ready      (eng_ready),
    .eng_addr       (eng_addr),
    .eng_record     (eng_record),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_port       (rec_port),
    .rec_addr       (rec_addr),
    .rec_data       (rec_data),
    .err_misaligned (err_misaligned),
    .err_port       (err_port),
    .err_addr       (err_addr),
    .stall_cycle    (ev_stall)
  );

  // SNOOP ENGINE
  localparam CHECK_LINES = (TRACKER_ENTRIES + 7) / 8;

  wire [CHECK_LINES*42-1:0] check_line;
  wire                      check_wait;
  wire                      snoop_valid;
  wire [41:0]               snoop_line;
  wire [6:0]                snoop_id;
  wire                      snoop_take;
  wire                      answer_valid;
  wire                      answer_forward;
  wire [6:0]                answer_id;
  wire                      snoop_read_valid;
  wire                      snoop_read_pair;
  wire [7:0]                snoop_read_row;
  wire [6:0]                snoop_read_id;
  wire [39:0]               snoop_pending;
  wire                      snoop_read_start;

  cwb_snoop #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_snoop (
    .clk            (clk),
    .rst            (rst),
    .core_ready     (core_ready),
    .snp_req_valid  (snp_req_valid),
    .snp_req_ready  (snp_req_ready),
    .snp_req_opcode (snp_req_opcode),
    .snp_req_line   (snp_req_line),
    .snp_req_id     (snp_req_id),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_ready  (snp_rsp_ready),
    .snp_rsp_opcode (snp_rsp_opcode),
    .snp_rsp_id     (snp_rsp_id),
    .check_line     (check_line),
    .check_wait     (check_wait),
    .head_valid     (snoop_valid),
    .head_line      (snoop_line),
    .head_id        (snoop_id),
    .head_take      (snoop_take),
    .answer_valid   (answer_valid),
    .answer_forward (answer_forward),
    .answer_id      (answer_id),
    .read_start     (snoop_read_start),
    .ev_snoop       (ev_snoop)
  );

  // TAG PIPELINE AND TRACKER
  wire         flush_active;
  wire [6:0]   view_set;
  wire [3:0]   view_own_valid;
  wire [23:0]  view_own_index;
  wire [3:0]   view_own_owned;
  wire [15:0]  view_own_bits;
  wire [3:0]   view_push_valid;
  wire [23:0]  view_push_index;
  wire [15:0]  view_push_bits;
  wire         own_free;
  wire [5:0]   own_free_index;
  wire         push_free;
  wire [5:0]   push_free_index;
  wire         alloc_own;
  wire         alloc_push;
  wire [41:0]  alloc_line;
  wire [6:0]   alloc_set;
  wire [1:0]   alloc_way;
  wire [3:0]   alloc_bits;
  wire [3:0]   alloc_fill_mask;
  wire         merge_own;
  wire [5:0]   merge_own_index;
  wire [3:0]   merge_quarter;
  wire         cancel_own;
  wire [5:0]   cancel_own_index;
  wire         snoop_push;
  wire [5:0]   snoop_push_index;
  wire [3:0]   way_busy;
  wire [1:0]   resp_own_way;
  wire [6:0]   resp_own_set;
  wire [1:0]   resp_own_state;
  wire [3:0]   resp_own_bits;
  wire         resp_own_push;
  wire [5:0]   resp_own_push_index;
  wire         resp_own_take;
  wire         tracker_idle;
  wire         rec_hold;
  wire         mrec_valid;
  wire         mrec_pair;
  wire [1:0]   mrec_quarter;
  wire [7:0]   mrec_row;
  wire [127:0] mrec_data;

  cwb_tag_pipe u_tag_pipe (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_line          (rec_addr[47:6]),
    .rec_quarter       (rec_addr[5:4]),
    .rec_data          (rec_data),
    .rec_hold          (rec_hold),
    .snoop_valid       (snoop_valid),
    .snoop_line        (snoop_line),
    .snoop_id          (snoop_id),
    .snoop_take        (snoop_take),
    .answer_valid      (answer_valid),
    .answer_forward    (answer_forward),
    .answer_id         (answer_id),
    .snoop_read_valid  (snoop_read_valid),
    .snoop_read_pair   (snoop_read_pair),
    .snoop_read_row    (snoop_read_row),
    .snoop_read_id     (snoop_read_id),
    .snoop_pending     (snoop_pending),
    .mrec_valid        (mrec_valid),
    .mrec_pair         (mrec_pair),
    .mrec_quarter      (mrec_quarter),
    .mrec_row          (mrec_row),
    .mrec_data         (mrec_data),
    .flush_start       (flush_start),
    .flush_busy        (flush_busy),
    .flush_active      (flush_active),
    .tracker_idle      (tracker_idle),
    .view_set          (view_set),
    .view_own_valid    (view_own_valid),
    .view_own_index    (view_own_index),
    .view_own_owned    (view_own_owned),
    .view_own_bits     (view_own_bits),
    .view_push_valid   (view_push_valid),
    .view_push_index   (view_push_index),
    .view_push_bits    (view_push_bits),
    .own_free          (own_free),
    .own_free_index    (own_free_index),
    .push_free         (push_free),
    .push_free_index   (push_free_index),
    .alloc_own         (alloc_own),
    .alloc_push        (alloc_push),
    .alloc_line        (alloc_line),
    .alloc_set         (alloc_set),
    .alloc_way         (alloc_way),
    .alloc_bits        (alloc_bits),
    .alloc_fill_mask   (alloc_fill_mask),
    .merge_own         (merge_own),
    .merge_own_index   (merge_own_index),
    .merge_quarter     (merge_quarter),
    .cancel_own        (cancel_own),
    .cancel_own_index  (cancel_own_index),
    .snoop_push        (snoop_push),
    .snoop_push_index  (snoop_push_index),
    .way_busy          (way_busy),
    .resp_own_way        (resp_own_way),
    .resp_own_set        (resp_own_set),
    .resp_own_state      (resp_own_state),
    .resp_own_bits       (resp_own_bits),
    .resp_own_push       (resp_own_push),
    .resp_own_push_index (resp_own_push_index),
    .resp_own_take       (resp_own_take),
    .ev_record         (ev_record)
  );

  // TRACKER AND LINK
  wire         own_req_valid;
  wire [5:0]   own_req_index;
  wire [41:0]  own_req_line;
  wire         own_req_take;
  wire         push_req_valid;
  wire [5:0]   push_req_index;
  wire [41:0]  push_req_line;
  wire         push_req_take;
  wire         own_room;
  wire         rsp_valid;
  wire [1:0]   rsp_opcode;
  wire [6:0]   rsp_tag;
  wire [6:0]   rdata_tag;
  wire         rdata_held;
  wire         rdata_move;
  wire [511:0] fill_data;
  wire         fill_valid;
  wire         fill_pair;
  wire [7:0]   fill_row;
  wire [3:0]   fill_need;
  wire         fill_done;
  wire         pull_valid;
  wire [5:0]   pull_index;
  wire         pull_pair;
  wire [7:0]   pull_row;
  wire         pull_bogus;
  wire         pull_take;
  wire         push_sent;
  wire [5:0]   push_sent_index;

  cwb_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .flush_active      (flush_active),
    .tracker_idle      (tracker_idle),
    .view_set          (view_set),
    .view_own_valid    (view_own_valid),
    .view_own_index    (view_own_index),
    .view_own_owned    (view_own_owned),
    .view_own_bits     (view_own_bits),
    .view_push_valid   (view_push_valid),
    .view_push_index   (view_push_index),
    .view_push_bits    (view_push_bits),
    .own_free          (own_free),
    .own_free_index    (own_free_index),
    .push_free         (push_free),
    .push_free_index   (push_free_index),
    .alloc_own         (alloc_own),
    .alloc_push        (alloc_push),
    .alloc_line        (alloc_line),
    .alloc_set         (alloc_set),
    .alloc_way         (alloc_way),
    .alloc_bits        (alloc_bits),
    .alloc_fill_mask   (alloc_fill_mask),
    .merge_own         (merge_own),
    .merge_own_index   (merge_own_index),
    .merge_quarter     (merge_quarter),
    .cancel_own        (cancel_own),
    .cancel_own_index  (cancel_own_index),
    .snoop_push        (snoop_push),
    .snoop_push_index  (snoop_push_index),
    .way_busy          (way_busy),
    .resp_own_way        (resp_own_way),
    .resp_own_set        (resp_own_set),
    .resp_own_state      (resp_own_state),
    .resp_own_bits       (resp_own_bits),
    .resp_own_push       (resp_own_push),
    .resp_own_push_index (resp_own_push_index),
    .resp_own_take       (resp_own_take),
    .check_line        (check_line),
    .check_wait        (check_wait),
    .own_req_valid     (own_req_valid),
    .own_req_index     (own_req_index),
    .own_req_line      (own_req_line),
    .own_req_take      (own_req_take),
    .push_req_valid    (push_req_valid),
    .push_req_index    (push_req_index),
    .push_req_line     (push_req_line),
    .push_req_take     (push_req_take),
    .own_room          (own_room),
    .rsp_valid         (rsp_valid),
    .rsp_opcode        (rsp_opcode),
    .rsp_tag           (rsp_tag),
    .rdata_tag         (rdata_tag),
    .rdata_held        (rdata_held),
    .rdata_move        (rdata_move),
    .fill_valid        (fill_valid),
    .fill_pair         (fill_pair),
    .fill_row          (fill_row),
    .fill_need         (fill_need),
    .fill_done         (fill_done),
    .pull_valid        (pull_valid),
    .pull_index        (pull_index),
    .pull_pair         (pull_pair),
    .pull_row          (pull_row),
    .pull_bogus        (pull_bogus),
    .pull_take         (pull_take),
    .push_sent         (push_sent),
    .push_sent_index   (push_sent_index),
    .err_link          (err_link),
    .err_link_tag      (err_link_tag)
  );

  wire         read_valid;
  wire         read_pair;
  wire [7:0]   read_row;
  wire [1:0]   read_ok;
  wire [511:0] read_data;
  wire         read_waiting;

  cwb_link u_link (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .link_req_valid    (link_req_valid),
    .link_req_ready    (link_req_ready),
    .link_req_opcode   (link_req_opcode),
    .link_req_line     (link_req_line),
    .link_req_tag      (link_req_tag),
    .link_rsp_valid    (link_rsp_valid),
    .link_rsp_ready    (link_rsp_ready),
    .link_rsp_opcode   (link_rsp_opcode),
    .link_rsp_tag      (link_rsp_tag),
    .link_rdata_valid  (link_rdata_valid),
    .link_rdata_ready  (link_rdata_ready),
    .link_rdata        (link_rdata),
    .link_rdata_tag    (link_rdata_tag),
    .link_wdata_valid  (link_wdata_valid),
    .link_wdata_ready  (link_wdata_ready),
    .link_wdata        (link_wdata),
    .link_wdata_tag    (link_wdata_tag),
    .link_wdata_snoop  (link_wdata_snoop),
    .link_wdata_bogus  (link_wdata_bogus),
    .own_req_valid     (own_req_valid),
    .own_req_index     (own_req_index),
    .own_req_line      (own_req_line),
    .own_req_take      (own_req_take),
    .push_req_valid    (push_req_valid),
    .push_req_index    (push_req_index),
    .push_req_line     (push_req_line),
    .push_req_take     (push_req_take),
    .own_room          (own_room),
    .rsp_valid         (rsp_valid),
    .rsp_opcode        (rsp_opcode),
    .rsp_tag           (rsp_tag),
    .rdata_tag         (rdata_tag),
    .rdata_held        (rdata_held),
    .rdata_move        (rdata_move),
    .fill_data         (fill_data),
    .fill_valid        (fill_valid),
    .fill_done         (fill_done),
    .pull_valid        (pull_valid),
    .pull_index        (pull_index),
    .pull_pair         (pull_pair),
    .pull_row          (pull_row),
    .pull_bogus        (pull_bogus),
    .pull_take         (pull_take),
    .snoop_push        (snoop_push),
    .snoop_push_index  (snoop_push_index),
    .push_sent         (push_sent),
    .push_sent_index   (push_sent_index),
    .snoop_read_valid  (snoop_read_valid),
    .snoop_read_pair   (snoop_read_pair),
    .snoop_read_row    (snoop_read_row),
    .snoop_read_id     (snoop_read_id),
    .snoop_pending     (snoop_pending),
    .snoop_read_start  (snoop_read_start),
    .read_valid        (read_valid),
    .read_pair         (read_pair),
    .read_row          (read_row),
    .read_ok           (read_ok),
    .read_data         (read_data),
    .read_waiting      (read_waiting),
    .ev_push           (ev_push)
  );

  // MERGE DATA PATH
  cwb_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rec_valid    (mrec_valid),
    .rec_pair     (mrec_pair),
    .rec_quarter  (mrec_quarter),
    .rec_row      (mrec_row),
    .rec_data     (mrec_data),
    .fill_valid   (fill_valid),
    .fill_pair    (fill_pair),
    .fill_row     (fill_row),
    .fill_need    (fill_need),
    .fill_data    (fill_data),
    .fill_done    (fill_done),
    .read_valid   (read_valid),
    .read_pair    (read_pair),
    .read_row     (read_row),
    .read_ok      (read_ok),
    .read_data    (read_data),
    .read_waiting (read_waiting),
    .rec_hold     (rec_hold)
  );

endmodule
