`timescale 1ns/100fs

module cwb_directed_tb;

  parameter int TRACKER_ENTRIES = 24;

  // REGISTERS AND CODES
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [1:0] REQ_RDOWN = 2'd1;
  localparam bit [1:0] REQ_DIRTY_EVICT = 2'd2;
  localparam bit [1:0] RSP_GO = 2'd1;
  localparam bit [1:0] RSP_GO_WRITE_PULL = 2'd2;
  localparam bit [1:0] SNP_RSP_HIT_I = 2'd1;
  localparam bit [1:0] SNP_RSP_FWD_M = 2'd2;
  localparam bit [1:0] RING_OK = 2'd0;
  localparam bit [1:0] RING_NOT_READY = 2'd1;
  localparam bit [3:0] NODE = 4'd6;

  // Interface, section Resets: minimum lengths, and the tag clear that follows a core reset.
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 128;
  // Interface, section Resets: ring_in_ready and ring_out_valid are low from the third ring_clk edge
  // after ring_rst_n falls until the second edge after it rises. The section gives no edge for rst_n,
  // so the core readies are held low from the third clk edge, where two synchronizer flops let the
  // reset act.
  localparam int RING_LOW_FROM = 3;
  localparam int RING_LOW_UNTIL = 2;
  localparam int CORE_LOW_FROM = 3;
  localparam int CORE_PHASES = 8;
  localparam int RING_PHASES = 8;
  localparam int RING_TAKE_BOUND = 4;   // ring edges after the second edge after the rise
  localparam bit [6:0] TEST_SET = 7'd117;

  // SETTINGS
  string test_name = "snoop_reads";
  string case_name = "";
  string rule = "";
  int seed = 1;
  bit trace = 0;
  real period_ns = 1.111;
  real ring_period_ns = 10.0;
  int errors = 0;
  string first_error = "";
  longint cyc = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // DUT PORTS
  logic [7:0]    eng_valid = '0;
  wire  [7:0]    eng_ready;
  logic [383:0]  eng_addr = '0;
  logic [1023:0] eng_record = '0;
  wire           link_req_valid;
  logic          link_req_ready = 1'b1;
  wire  [1:0]    link_req_opcode;
  wire  [41:0]   link_req_line;
  wire  [6:0]    link_req_tag;
  logic          link_rsp_valid = 1'b0;
  wire           link_rsp_ready;
  logic [1:0]    link_rsp_opcode = '0;
  logic [6:0]    link_rsp_tag = '0;
  logic          link_rdata_valid = 1'b0;
  wire           link_rdata_ready;
  logic [511:0]  link_rdata = '0;
  logic [6:0]    link_rdata_tag = '0;
  wire           link_wdata_valid;
  logic          link_wdata_ready = 1'b1;
  wire  [511:0]  link_wdata;
  wire  [6:0]    link_wdata_tag;
  wire           link_wdata_snoop;
  wire           link_wdata_bogus;
  logic          snp_req_valid = 1'b0;
  wire           snp_req_ready;
  logic [1:0]    snp_req_opcode = 2'd1;
  logic [41:0]   snp_req_line = '0;
  logic [6:0]    snp_req_id = '0;
  wire           snp_rsp_valid;
  logic          snp_rsp_ready = 1'b1;
  wire  [1:0]    snp_rsp_opcode;
  wire  [6:0]    snp_rsp_id;
  logic          ring_in_valid = 1'b0;
  wire           ring_in_ready;
  logic [47:0]   ring_in = '0;
  wire           ring_out_valid;
  logic          ring_out_ready = 1'b1;
  wire  [47:0]   ring_out;
  logic [3:0]    ring_node_id = NODE;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;

  // A netlist has no parameter, so the size is passed to the design only in a build that asks for it.
`ifdef DIRECTED_SIZED
  nectarine_cwb #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) dut (
`else
  nectarine_cwb dut (
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .eng_valid        (eng_valid),
    .eng_ready        (eng_ready),
    .eng_addr         (eng_addr),
    .eng_record       (eng_record),
    .link_req_valid   (link_req_valid),
    .link_req_ready   (link_req_ready),
    .link_req_opcode  (link_req_opcode),
    .link_req_line    (link_req_line),
    .link_req_tag     (link_req_tag),
    .link_rsp_valid   (link_rsp_valid),
    .link_rsp_ready   (link_rsp_ready),
    .link_rsp_opcode  (link_rsp_opcode),
    .link_rsp_tag     (link_rsp_tag),
    .link_rdata_valid (link_rdata_valid),
    .link_rdata_ready (link_rdata_ready),
    .link_rdata       (link_rdata),
    .link_rdata_tag   (link_rdata_tag),
    .link_wdata_valid (link_wdata_valid),
    .link_wdata_ready (link_wdata_ready),
    .link_wdata       (link_wdata),
    .link_wdata_tag   (link_wdata_tag),
    .link_wdata_snoop (link_wdata_snoop),
    .link_wdata_bogus (link_wdata_bogus),
    .snp_req_valid    (snp_req_valid),
    .snp_req_ready    (snp_req_ready),
    .snp_req_opcode   (snp_req_opcode),
    .snp_req_line     (snp_req_line),
    .snp_req_id       (snp_req_id),
    .snp_rsp_valid    (snp_rsp_valid),
    .snp_rsp_ready    (snp_rsp_ready),
    .snp_rsp_opcode   (snp_rsp_opcode),
    .snp_rsp_id       (snp_rsp_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in          (ring_in),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out         (ring_out),
    .ring_node_id     (ring_node_id)
  );

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    $display("ERROR cycle %0d: %s", cyc, message);
  endfunction

  function automatic void note(string message);
    if (trace) $display("[%0d] %s", cyc, message);
  endfunction

  // ===================================================================
  // LINES AND SETS
  // ===================================================================

  // Index bits 2:0 are line bits 2:0, and index bits 6:3 are line bits 6:3 XORed with every four-bit
  // group of the tag (line bits 41:7), the last group padded with zero.
  function automatic bit [3:0] tag_fold(bit [34:0] tag);
    bit [3:0] fold = 4'h0;
    for (int g = 0; g < 9; g++) fold ^= 4'(tag >> (4 * g));
    return fold;
  endfunction

  function automatic bit [6:0] set_of(bit [41:0] line);
    return {line[6:3] ^ tag_fold(line[41:7]), line[2:0]};
  endfunction

  function automatic bit [41:0] line_in_set(bit [6:0] set, bit [34:0] tag);
    return {tag, set[6:3] ^ tag_fold(tag), set[2:0]};
  endfunction

  bit [41:0] next_line = 42'h2_4000_0000;
  bit reserved_set[128];    // sets that a test fills with lines of its own

  // Fresh lines stay out of the set that the count cases fill and out of every reserved set.
  function automatic bit [41:0] fresh_line();
    do next_line = next_line + 42'h2_0083; while (set_of(next_line) == TEST_SET || reserved_set[set_of(next_line)]);
    return next_line;
  endfunction

  function automatic bit [47:0] addr_of(bit [41:0] line, int quarter);
    return {line, 2'(quarter), 4'h0};
  endfunction

  function automatic bit [511:0] initial_line(bit [41:0] line);
    bit [511:0] d;
    for (int q = 0; q < 4; q++) d[128*q +: 128] = {line, 2'(q), 20'hC0FFE, ~line, 2'(q), 20'h5EED0};
    return d;
  endfunction

  function automatic bit [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ===================================================================
  // EVENT LOG
  // ===================================================================

  localparam int EV_RECORD = 0;
  localparam int EV_RDOWN = 1;
  localparam int EV_FILL = 2;
  localparam int EV_GO = 3;
  localparam int EV_EVICT = 4;
  localparam int EV_PULL = 5;
  localparam int EV_PUSH_DATA = 6;
  localparam int EV_SNOOP = 7;
  localparam int EV_SNOOP_RSP = 8;
  localparam int EV_SNOOP_DATA = 9;

  typedef struct {
    longint     at;
    int         kind;
    bit [41:0]  line;
    int         tag;
    int         value;   // quarter, response opcode or bogus flag
  } event_t;

  event_t events[$];
  bit log_events = 1;

  function automatic void log_event(int kind, bit [41:0] line, int tag, int value);
    if (log_events) events.push_back('{at: cyc, kind: kind, line: line, tag: tag, value: value});
  endfunction

  function automatic int find_event(int kind, bit [41:0] line, longint after);
    foreach (events[i])
      if (events[i].kind == kind && events[i].line == line && events[i].at > after) return i;
    return -1;
  endfunction

  // First event of a kind in a set after a cycle, for any line but one.
  function automatic int find_set_event(int kind, bit [6:0] set, bit [41:0] except, longint after);
    foreach (events[i])
      if (events[i].kind == kind && set_of(events[i].line) == set && events[i].line != except && events[i].at > after)
        return i;
    return -1;
  endfunction

  // ===================================================================
  // ENGINE PORTS
  // ===================================================================

  typedef struct {
    bit [47:0]  addr;
    bit [127:0] data;
  } record_t;

  record_t port_queue[8][$];
  bit [7:0] offer = '0;
  record_t offered[8];

  // Completion queues written in order, one a port, whenever the last record is taken.
  bit [7:0] stream = '0;
  bit [47:0] stream_base[8];
  int stream_lines = 64;
  int stream_next[8];

  bit [127:0] expected[bit [43:0]];    // latest accepted record by line and quarter
  longint accepted_total = 0;

  task automatic queue_record(int p, bit [41:0] line, int quarter);
    record_t r;
    r.addr = addr_of(line, quarter);
    r.data = random_data();
    port_queue[p].push_back(r);
  endtask

  task automatic queue_line(int p, bit [41:0] line);
    for (int q = 0; q < 4; q++) queue_record(p, line, q);
  endtask

  function automatic bit [511:0] line_expect(bit [41:0] line);
    bit [511:0] d;
    d = memory.exists(line) ? memory[line] : initial_line(line);
    for (int q = 0; q < 4; q++)
      if (expected.exists({line, 2'(q)})) d[128*q +: 128] = expected[{line, 2'(q)}];
    return d;
  endfunction

  // ===================================================================
  // HOST
  // ===================================================================

  typedef struct {
    bit [1:0] opcode;
    bit [6:0] tag;
    longint   due;       // transfer cycle
  } response_t;

  typedef struct {
    bit [6:0]  tag;
    bit [41:0] line;
    longint    due;
  } fill_t;

  typedef struct {
    bit [41:0] line;
    bit [6:0]  id;
  } snoop_t;

  typedef struct {
    bit [41:0] line;
    longint    req_at;
    longint    rsp_at;
    bit [1:0]  opcode;
  } snoop_done_t;

  // Round trips of the host, in cycles from a request's transfer.
  int fill_delay = 2;
  int go_delay = 5;
  int pull_delay = 3;
  int snoop_gap = 1;      // least cycles between two snoop transfers

  bit [511:0] memory[bit [41:0]];
  bit engine_has[bit [41:0]];
  bit held_go[bit [41:0]];
  bit held_fill[bit [41:0]];
  bit held_pull[bit [41:0]];
  bit hold_pulls = 0;
  bit slot_taken[longint];
  int moved_early = 0;
  int moved_late = 0;

  bit own_busy[64];
  bit [41:0] own_line[64];
  longint own_req_at[64];
  longint fill_done_at[64];
  bit push_busy[64];
  bit push_pulled[64];
  bit [41:0] push_line[64];
  longint push_req_at[64];
  longint push_first_offer[64];
  bit push_first_bogus[64];
  longint last_go_at[bit [41:0]];
  longint first_offer_of[bit [41:0]];
  int max_rdown_trip = 0;
  int max_evict_trip = 0;
  int own_outstanding = 0;
  int push_outstanding = 0;
  int max_own_outstanding = 0;
  int max_push_outstanding = 0;

  response_t responses[$];
  fill_t fills[$];
  snoop_t snoops[$];
  bit rsp_offer = 0;
  response_t rsp_item;
  bit fill_offer = 0;
  fill_t fill_item;
  bit [511:0] fill_payload;
  bit snp_offer = 0;
  snoop_t snp_item;
  longint last_snoop_at = -100;

  bit snoop_open[128];
  bit [41:0] snoop_line[128];
  longint snoop_req_at[128];
  bit snoop_answered[128];
  bit [1:0] snoop_answer[128];
  int snoop_data_count[128];
  bit [511:0] snoop_expect[128];
  bit check_snoop_data = 0;
  bit check_push_data = 0;
  snoop_done_t snoop_history[$];

  bit drv_wdata_ready = 1'b1;
  bit drv_snp_rsp_ready = 1'b1;

  // The latest free cycle at or before latest and not before earliest, else the first after latest.
  function automatic longint reserve_slot(longint earliest, longint latest);
    for (longint d = latest; d >= earliest; d--)
      if (!slot_taken.exists(d)) begin
        slot_taken[d] = 1;
        if (d != latest) moved_early++;
        return d;
      end
    for (longint d = latest + 1; ; d++)
      if (!slot_taken.exists(d)) begin
        slot_taken[d] = 1;
        moved_late++;
        return d;
      end
  endfunction

  function automatic bit snoop_open_to(bit [41:0] line);
    for (int i = 0; i < 128; i++) if (snoop_open[i] && snoop_line[i] == line) return 1;
    return 0;
  endfunction

  function automatic bit between_fill_and_go(bit [41:0] line);
    for (int t = 0; t < 64; t++)
      if (own_busy[t] && own_line[t] == line && fill_done_at[t] >= 0) return 1;
    return 0;
  endfunction

  task automatic host_reset();
    responses.delete();
    fills.delete();
    snoops.delete();
    slot_taken.delete();
    held_go.delete();
    held_fill.delete();
    held_pull.delete();
    engine_has.delete();
    expected.delete();
    hold_pulls = 0;
    rsp_offer = 0;
    fill_offer = 0;
    snp_offer = 0;
    own_outstanding = 0;
    push_outstanding = 0;
    for (int t = 0; t < 64; t++) begin
      own_busy[t] = 0;
      push_busy[t] = 0;
      push_pulled[t] = 0;
      fill_done_at[t] = -1;
    end
    for (int i = 0; i < 128; i++) snoop_open[i] = 0;
  endtask

  // Push data against the snoops to its line: bogus exactly when a snoop took the line before the
  // data was first offered.
  task automatic check_bogus(int t, bit bogus);
    bit [41:0] line;
    bit taken_before;
    bit snoop_before_offer;
    longint go_at;
    line = push_line[t];
    go_at = last_go_at.exists(line) ? last_go_at[line] : 0;
    taken_before = 0;
    snoop_before_offer = 0;
    foreach (snoop_history[i]) begin
      if (snoop_history[i].line != line || snoop_history[i].opcode != SNP_RSP_FWD_M) continue;
      if (snoop_history[i].req_at > push_req_at[t] && snoop_history[i].rsp_at < push_first_offer[t])
        taken_before = 1;
      if (snoop_history[i].req_at > go_at && snoop_history[i].req_at <= push_first_offer[t])
        snoop_before_offer = 1;
    end
    for (int i = 0; i < 128; i++)
      if (snoop_open[i] && snoop_line[i] == line && snoop_req_at[i] > go_at && snoop_req_at[i] <= push_first_offer[t])
        snoop_before_offer = 1;
    if (taken_before && !bogus)
      fail($sformatf("write-pull data of line %h (tag %0d) first offered at cycle %0d, after a snoop took the line, without link_wdata_bogus",
                     line, t + 64, push_first_offer[t]));
    if (!snoop_before_offer && bogus)
      fail($sformatf("write-pull data of line %h (tag %0d) first offered at cycle %0d, before any snoop to the line, with link_wdata_bogus set",
                     line, t + 64, push_first_offer[t]));
    if (push_first_bogus[t] != bogus)
      fail($sformatf("link_wdata_bogus of tag %0d changed between its first offer and its transfer", t + 64));
  endtask

  task automatic take_request();
    bit [41:0] line;
    int t;
    line = link_req_line;
    t = int'(link_req_tag);
    if (link_req_opcode == REQ_RDOWN && t < TRACKER_ENTRIES) begin
      longint fill_due;
      longint go_due;
      if (own_busy[t]) fail($sformatf("RdOwn of line %h with tag %0d, which is still outstanding", line, t));
      if (engine_has.exists(line)) fail($sformatf("RdOwn of line %h, which the engine already holds", line));
      own_busy[t] = 1;
      own_outstanding++;
      if (own_outstanding > max_own_outstanding) max_own_outstanding = own_outstanding;
      own_line[t] = line;
      own_req_at[t] = cyc;
      fill_done_at[t] = -1;
      engine_has[line] = 1;
      fill_due = cyc + fill_delay;
      fills.push_back('{tag: 7'(t), line: line, due: fill_due});
      go_due = reserve_slot(fill_due + 1, cyc + go_delay);
      responses.push_back('{opcode: RSP_GO, tag: 7'(t), due: go_due});
      log_event(EV_RDOWN, line, t, 0);
      note($sformatf("RdOwn %h tag %0d", line, t));
    end else if (link_req_opcode == REQ_DIRTY_EVICT && t >= 64 && t < 64 + TRACKER_ENTRIES) begin
      longint pull_due;
      if (push_busy[t - 64]) fail($sformatf("DirtyEvict of line %h with tag %0d, which is still outstanding", line, t));
      push_busy[t - 64] = 1;
      push_outstanding++;
      if (push_outstanding > max_push_outstanding) max_push_outstanding = push_outstanding;
      push_pulled[t - 64] = 0;
      push_line[t - 64] = line;
      push_req_at[t - 64] = cyc;
      push_first_offer[t - 64] = -1;
      pull_due = reserve_slot(cyc + 1, cyc + pull_delay);
      responses.push_back('{opcode: RSP_GO_WRITE_PULL, tag: 7'(t), due: pull_due});
      log_event(EV_EVICT, line, t, 0);
      note($sformatf("DirtyEvict %h tag %0d", line, t));
    end else begin
      fail($sformatf("link request with opcode %0d and tag %0d", link_req_opcode, t));
    end
  endtask

  task automatic take_write_data();
    int t;
    t = int'(link_wdata_tag);
    if (link_wdata_snoop === 1'b1) begin
      bit [41:0] line;
      if (!snoop_open[t] || snoop_data_count[t] > 0 || (snoop_answered[t] && snoop_answer[t] != SNP_RSP_FWD_M)) begin
        fail($sformatf("snoop data with id %0d that no open RspIFwdM asks for (a repeat or a stray transfer)", t));
        return;
      end
      line = snoop_line[t];
      snoop_data_count[t]++;
      if (check_snoop_data && link_wdata != snoop_expect[t])
        for (int q = 0; q < 4; q++)
          if (link_wdata[128*q +: 128] != snoop_expect[t][128*q +: 128])
            fail($sformatf("snoop %0d of line %h: data quarter %0d is %h, expected %h", t, line, q,
                           link_wdata[128*q +: 128], snoop_expect[t][128*q +: 128]));
      memory[line] = link_wdata;
      engine_has.delete(line);
      log_event(EV_SNOOP_DATA, line, t, 0);
      note($sformatf("snoop data %h id %0d", line, t));
      if (snoop_answered[t]) snoop_open[t] = 0;
    end else if (t < 64 || t >= 64 + TRACKER_ENTRIES || !push_busy[t - 64] || !push_pulled[t - 64]) begin
      fail($sformatf("write data with tag %0d that no GO_WritePull asked for", t));
    end else begin
      bit [41:0] line;
      line = push_line[t - 64];
      check_bogus(t - 64, link_wdata_bogus === 1'b1);
      if (link_wdata_bogus !== 1'b1) begin
        if (check_push_data && link_wdata != line_expect(line))
          fail($sformatf("push data of line %h differs from its records and fill", line));
        memory[line] = link_wdata;
        engine_has.delete(line);
      end
      push_busy[t - 64] = 0;
      push_outstanding--;
      push_pulled[t - 64] = 0;
      log_event(EV_PUSH_DATA, line, t, link_wdata_bogus === 1'b1);
      note($sformatf("push data %h tag %0d bogus %0d", line, t, link_wdata_bogus));
    end
  endtask

  task automatic take_link();
    if (link_req_valid === 1'b1 && link_req_ready) take_request();

    if (rsp_offer && link_rsp_ready === 1'b1) begin
      int t;
      rsp_offer = 0;
      t = int'(rsp_item.tag);
      if (rsp_item.opcode == RSP_GO) begin
        int trip;
        trip = int'(cyc - own_req_at[t]);
        if (trip > max_rdown_trip) max_rdown_trip = trip;
        own_busy[t] = 0;
        own_outstanding--;
        last_go_at[own_line[t]] = cyc;
        log_event(EV_GO, own_line[t], t, 0);
        note($sformatf("GO %h tag %0d", own_line[t], t));
      end else begin
        int trip;
        trip = int'(cyc - push_req_at[t - 64]);
        if (trip > max_evict_trip) max_evict_trip = trip;
        push_pulled[t - 64] = 1;
        log_event(EV_PULL, push_line[t - 64], t, 0);
        note($sformatf("GO_WritePull %h tag %0d", push_line[t - 64], t));
      end
    end

    if (fill_offer && link_rdata_ready === 1'b1) begin
      fill_offer = 0;
      fill_done_at[fill_item.tag] = cyc;
      log_event(EV_FILL, fill_item.line, fill_item.tag, 0);
    end

    if (link_wdata_valid === 1'b1 && link_wdata_snoop !== 1'b1) begin
      int t;
      t = int'(link_wdata_tag) - 64;
      if (t >= 0 && t < 64 && push_busy[t] && push_first_offer[t] < 0) begin
        push_first_offer[t] = cyc;
        push_first_bogus[t] = link_wdata_bogus === 1'b1;
        first_offer_of[push_line[t]] = cyc;
      end
    end
    if (link_wdata_valid === 1'b1 && link_wdata_ready) take_write_data();

    if (snp_offer && snp_req_ready === 1'b1) begin
      int id;
      snp_offer = 0;
      id = int'(snp_item.id);
      snoop_open[id] = 1;
      snoop_line[id] = snp_item.line;
      snoop_req_at[id] = cyc;
      snoop_answered[id] = 0;
      snoop_data_count[id] = 0;
      snoop_expect[id] = line_expect(snp_item.line);
      last_snoop_at = cyc;
      log_event(EV_SNOOP, snp_item.line, id, 0);
      note($sformatf("SnpInv %h id %0d", snp_item.line, id));
    end

    if (snp_rsp_valid === 1'b1 && snp_rsp_ready) begin
      int id;
      id = int'(snp_rsp_id);
      if (!snoop_open[id] || snoop_answered[id]) begin
        fail($sformatf("snoop response for id %0d, which no open snoop has", id));
      end else begin
        snoop_answered[id] = 1;
        snoop_answer[id] = snp_rsp_opcode;
        snoop_history.push_back('{line: snoop_line[id], req_at: snoop_req_at[id], rsp_at: cyc, opcode: snp_rsp_opcode});
        log_event(EV_SNOOP_RSP, snoop_line[id], id, int'(snp_rsp_opcode));
        note($sformatf("snoop response %0d id %0d", snp_rsp_opcode, id));
        if (snp_rsp_opcode == SNP_RSP_HIT_I) begin
          if (snoop_data_count[id] > 0) fail($sformatf("snoop %0d answered RspIHitI after its data was sent", id));
          snoop_open[id] = 0;
        end else if (snoop_data_count[id] > 0) begin
          snoop_open[id] = 0;
        end
      end
    end
  endtask

  task automatic host_step();
    if (!rsp_offer) begin
      int pick = -1;
      foreach (responses[i]) begin
        bit ok;
        if (responses[i].due > cyc + 1) continue;
        if (responses[i].opcode == RSP_GO) begin
          bit [41:0] line;
          line = own_line[responses[i].tag];
          ok = fill_done_at[responses[i].tag] >= 0 && fill_done_at[responses[i].tag] <= cyc &&
               !held_go.exists(line) && !snoop_open_to(line);
        end else begin
          ok = !hold_pulls && !held_pull.exists(push_line[responses[i].tag - 64]);
        end
        if (ok && (pick < 0 || responses[i].due < responses[pick].due)) pick = i;
      end
      if (pick >= 0) begin
        rsp_item = responses[pick];
        responses.delete(pick);
        rsp_offer = 1;
      end
    end

    if (!fill_offer) begin
      int pick = -1;
      foreach (fills[i]) begin
        if (fills[i].due > cyc + 1 || held_fill.exists(fills[i].line) || snoop_open_to(fills[i].line)) continue;
        if (pick < 0 || fills[i].due < fills[pick].due) pick = i;
      end
      if (pick >= 0) begin
        fill_item = fills[pick];
        fills.delete(pick);
        fill_payload = memory.exists(fill_item.line) ? memory[fill_item.line] : initial_line(fill_item.line);
        fill_offer = 1;
      end
    end

    if (!snp_offer && snoops.size() > 0 && cyc + 1 >= last_snoop_at + snoop_gap &&
        !between_fill_and_go(snoops[0].line)) begin
      snp_item = snoops.pop_front();
      snp_offer = 1;
    end
  endtask

  function automatic bit host_quiet();
    return responses.size() == 0 && fills.size() == 0 && snoops.size() == 0 && !rsp_offer && !fill_offer &&
           !snp_offer && link_req_valid !== 1'b1 && link_wdata_valid !== 1'b1 && snp_rsp_valid !== 1'b1;
  endfunction

  task automatic send_snoop(bit [41:0] line, int id);
    snoops.push_back('{line: line, id: 7'(id)});
  endtask

  // ===================================================================
  // CORE RESET WATCH
  // ===================================================================

  localparam int CORE_START = 0;   // power-up, before the first tag clear ends
  localparam int CORE_LIVE = 1;
  localparam int CORE_DROP = 2;    // the synchronizer's edges after rst_n falls
  localparam int CORE_RESET = 3;   // from the edge at which the reset acts to the end of the clear

  int core_state = CORE_START;
  int core_edges = 0;
  int rise_edges = 0;
  int reset_kind = 0;
  string reset_name = "";
  bit reset_faulty = 0;
  int resets_total = 0;
  int resets_faulty = 0;
  bit [6:0] reset_fill_tag;
  bit [41:0] reset_fill_line;
  bit [6:0] reset_pull_tag;
  longint clear_end_at = 0;
  int clear_shortest = 1 << 30;
  int clear_longest = 0;
  int ring_take_first = 1 << 30;
  int ring_take_last = 0;
  bit [7:0] clear_end_offers = '0;
  bit [7:0] clear_end_taken = '0;
  bit clear_end_snoop = 0;
  int reset_snoop_id = 120;

  function automatic bit [10:0] readies_now();
    return {eng_ready, link_rsp_ready, link_rdata_ready, snp_req_ready};
  endfunction

  // Offers for the edge at which the reset acts: a record on every port, a snoop, and for a start
  // with held responses the fill of an outstanding RdOwn and the GO_WritePull of a DirtyEvict.
  task automatic reset_offers();
    bit [41:0] line;
    host_reset();
    for (int p = 0; p < 8; p++)
      if (!stream[p] && port_queue[p].size() == 0) begin
        line = fresh_line();
        queue_record(p, line, 0);
        queue_record(p, line, 1);
      end
    line = fresh_line();
    snp_item = '{line: line, id: 7'(reset_snoop_id)};
    snp_offer = 1;
    if (reset_kind == 2) begin
      fill_item = '{tag: reset_fill_tag, line: reset_fill_line, due: cyc + 1};
      fill_payload = initial_line(reset_fill_line);
      fill_offer = 1;
      rsp_item = '{opcode: RSP_GO_WRITE_PULL, tag: reset_pull_tag, due: cyc + 1};
      rsp_offer = 1;
    end
  endtask

  task automatic core_reset_step();
    bit [10:0] r;
    if (core_state == CORE_START) begin
      if (rst_n === 1'b1 && readies_now() != '0 && !$isunknown(readies_now())) begin
        core_state = CORE_LIVE;
        clear_end_at = cyc;
      end
      return;
    end
    if (core_state != CORE_DROP && core_state != CORE_RESET) return;
    core_edges++;
    if (rst_n === 1'b1) rise_edges++;
    if (core_edges == CORE_LOW_FROM - 1) reset_offers();
    if (core_edges < CORE_LOW_FROM) return;
    core_state = CORE_RESET;
    r = readies_now();
    if (rise_edges > CLEAR_CYCLES && r != '0) begin
      core_state = CORE_LIVE;
      clear_end_at = cyc;
      if (rise_edges < clear_shortest) clear_shortest = rise_edges;
      if (rise_edges > clear_longest) clear_longest = rise_edges;
      clear_end_offers = eng_valid;
      clear_end_taken = eng_valid & eng_ready;
      clear_end_snoop = snp_req_valid && snp_req_ready === 1'b1;
      if (eng_ready !== 8'hFF || link_rsp_ready !== 1'b1 || link_rdata_ready !== 1'b1 || snp_req_ready !== 1'b1)
        fail($sformatf("%s: readies do not rise together at the end of the tag clear (eng_ready %b rsp %b rdata %b snp_req %b)",
                       reset_name, eng_ready, link_rsp_ready, link_rdata_ready, snp_req_ready));
      return;
    end
    if (r != '0) begin
      string took;
      took = "";
      for (int p = 0; p < 8; p++) if (eng_valid[p] && eng_ready[p]) took = {took, $sformatf(" record on port %0d,", p)};
      if (link_rsp_valid && link_rsp_ready) took = {took, " GO_WritePull,"};
      if (link_rdata_valid && link_rdata_ready) took = {took, " fill,"};
      if (snp_req_valid && snp_req_ready) took = {took, " snoop,"};
      if (took == "") took = " nothing offered was taken";
      else took = {" transferred:", took.substr(0, took.len() - 2)};
      if (!reset_faulty)
        fail($sformatf("%s: at edge %0d after rst_n fell (%0d after it rose) eng_ready %b link_rsp_ready %b link_rdata_ready %b snp_req_ready %b;%s",
                       reset_name, core_edges, rise_edges, eng_ready, link_rsp_ready, link_rdata_ready, snp_req_ready,
                       took));
      if (!reset_faulty) resets_faulty++;
      reset_faulty = 1;
    end
  endtask

  // ===================================================================
  // CORE CLOCK
  // ===================================================================

  longint prev_wdata_cycle = -1;
  bit prev_wdata_waiting = 0;
  bit [520:0] prev_wdata_payload;
  bit prev_req_waiting = 0;
  bit [50:0] prev_req_payload;
  bit prev_srsp_waiting = 0;
  bit [8:0] prev_srsp_payload;

  // Valid and payload held until the transfer, on every channel that the engine drives.
  task automatic stability_check();
    if (core_state != CORE_LIVE) begin
      prev_wdata_waiting = 0;
      prev_req_waiting = 0;
      prev_srsp_waiting = 0;
      return;
    end
    if (prev_wdata_waiting && (link_wdata_valid !== 1'b1 ||
        {link_wdata, link_wdata_tag, link_wdata_snoop, link_wdata_bogus} != prev_wdata_payload))
      fail("link_wdata valid or payload changed before its transfer");
    if (prev_req_waiting && (link_req_valid !== 1'b1 || {link_req_opcode, link_req_line, link_req_tag} != prev_req_payload))
      fail("link_req valid or payload changed before its transfer");
    if (prev_srsp_waiting && (snp_rsp_valid !== 1'b1 || {snp_rsp_opcode, snp_rsp_id} != prev_srsp_payload))
      fail("snp_rsp valid or payload changed before its transfer");
    prev_wdata_waiting = link_wdata_valid === 1'b1 && !link_wdata_ready;
    prev_wdata_payload = {link_wdata, link_wdata_tag, link_wdata_snoop, link_wdata_bogus};
    prev_req_waiting = link_req_valid === 1'b1 && !link_req_ready;
    prev_req_payload = {link_req_opcode, link_req_line, link_req_tag};
    prev_srsp_waiting = snp_rsp_valid === 1'b1 && !snp_rsp_ready;
    prev_srsp_payload = {snp_rsp_opcode, snp_rsp_id};
  endtask

  // link_rdata_ready is low for at most 11 + 2R cycles at a time, where R is the number of lines read
  // for link_wdata meanwhile. A line leaves the macros a few cycles before it is offered, so R counts
  // the lines first offered from the first low cycle until READ_TO_OFFER cycles after the last.
  localparam int RDATA_LOW_BASE = 11;
  localparam int READ_TO_OFFER = 6;

  typedef struct {
    longint from;
    longint to;
  } span_t;

  longint wdata_offers[$];
  bit prev_wdata_held = 0;
  longint rdata_low_from = -1;
  span_t rdata_low_spans[$];
  int rdata_low_longest = 0;

  function automatic int offers_between(longint from, longint to);
    int n = 0;
    foreach (wdata_offers[i]) if (wdata_offers[i] >= from && wdata_offers[i] <= to) n++;
    return n;
  endfunction

  function automatic void check_rdata_span(longint from, longint to);
    int length;
    int reads;
    length = int'(to - from + 1);
    reads = offers_between(from, to + READ_TO_OFFER);
    if (length > RDATA_LOW_BASE + 2 * reads)
      fail($sformatf("link_rdata_ready low for %0d cycles from cycle %0d, with %0d lines read for link_wdata meanwhile (bound %0d)",
                     length, from, reads, RDATA_LOW_BASE + 2 * reads));
  endfunction

  task automatic rdata_ready_watch();
    if (core_state != CORE_LIVE) begin
      rdata_low_from = -1;
      rdata_low_spans.delete();
      prev_wdata_held = 0;
      return;
    end
    if (link_wdata_valid === 1'b1 && !prev_wdata_held) wdata_offers.push_back(cyc);
    prev_wdata_held = link_wdata_valid === 1'b1 && link_wdata_ready !== 1'b1;
    while (wdata_offers.size() > 0 && wdata_offers[0] < cyc - 4000) void'(wdata_offers.pop_front());

    if (link_rdata_ready !== 1'b1) begin
      if (rdata_low_from < 0) rdata_low_from = cyc;
      if (int'(cyc - rdata_low_from + 1) > rdata_low_longest) rdata_low_longest = int'(cyc - rdata_low_from + 1);
    end else if (rdata_low_from >= 0) begin
      rdata_low_spans.push_back('{from: rdata_low_from, to: cyc - 1});
      rdata_low_from = -1;
    end
    while (rdata_low_spans.size() > 0 && rdata_low_spans[0].to + READ_TO_OFFER < cyc) begin
      check_rdata_span(rdata_low_spans[0].from, rdata_low_spans[0].to);
      void'(rdata_low_spans.pop_front());
    end
  endtask

  // A low span still open or not yet checked when the run ends.
  function automatic void rdata_ready_final();
    foreach (rdata_low_spans[i]) check_rdata_span(rdata_low_spans[i].from, rdata_low_spans[i].to);
    rdata_low_spans.delete();
    if (rdata_low_from >= 0) check_rdata_span(rdata_low_from, cyc);
  endfunction

  // Cycles of the rate window in which no record was taken, the first few with the requests open.
  bit rate_window = 0;
  int idle_cycles = 0;
  string idle_list = "";

  task automatic take_records();
    longint taken_before;
    taken_before = accepted_total;
    for (int p = 0; p < 8; p++) begin
      if (offer[p] && eng_ready[p] === 1'b1) begin
        bit [47:0] addr;
        offer[p] = 0;
        if (core_state != CORE_LIVE) continue;
        addr = offered[p].addr;
        expected[{addr[47:6], addr[5:4]}] = offered[p].data;
        accepted_total++;
        log_event(EV_RECORD, addr[47:6], p, int'(addr[5:4]));
      end
    end
    if (rate_window && accepted_total == taken_before) begin
      if (idle_cycles < 6)
        idle_list = {idle_list, $sformatf(" %0d (%0d RdOwn, %0d DirtyEvict open)", cyc, own_outstanding, push_outstanding)};
      idle_cycles++;
    end
  endtask

  task automatic port_step();
    for (int p = 0; p < 8; p++) begin
      if (offer[p]) continue;
      if (port_queue[p].size() > 0) begin
        offered[p] = port_queue[p].pop_front();
        offer[p] = 1;
      end else if (stream[p]) begin
        int line_index;
        line_index = (stream_next[p] / 4) % stream_lines;
        offered[p].addr = stream_base[p] + 48'(line_index * 64 + (stream_next[p] % 4) * 16);
        offered[p].data = random_data();
        stream_next[p]++;
        offer[p] = 1;
      end
    end
  endtask

  always @(posedge clk) begin
    cyc = cyc + 1;
    core_reset_step();
    stability_check();
    rdata_ready_watch();
    take_records();
    if (core_state == CORE_LIVE) begin
      take_link();
      host_step();
    end
    port_step();
    if (errors >= 100) end_run();
  end

  always @(negedge clk) begin
    eng_valid = offer;
    for (int p = 0; p < 8; p++) begin
      if (offer[p]) begin
        eng_addr[48*p +: 48] = offered[p].addr;
        eng_record[128*p +: 128] = offered[p].data;
      end
    end
    link_wdata_ready = drv_wdata_ready;
    snp_rsp_ready = drv_snp_rsp_ready;
    link_rsp_valid = rsp_offer;
    if (rsp_offer) begin
      link_rsp_opcode = rsp_item.opcode;
      link_rsp_tag = rsp_item.tag;
    end
    link_rdata_valid = fill_offer;
    if (fill_offer) begin
      link_rdata = fill_payload;
      link_rdata_tag = fill_item.tag;
    end
    snp_req_valid = snp_offer;
    if (snp_offer) begin
      snp_req_line = snp_item.line;
      snp_req_id = snp_item.id;
    end
  end

  // ===================================================================
  // RING
  // ===================================================================

  bit [47:0] ring_answers[$];
  bit ring_monitor = 1;

  always @(posedge ring_clk) begin
    if (ring_monitor && ring_rst_n === 1'b1 && ring_out_valid === 1'b1 && ring_out_ready) begin
      if (ring_out[47:44] == NODE && ring_out[43]) ring_answers.push_back(ring_out);
      else fail($sformatf("ring packet %h that no request asked for", ring_out));
    end
  end

  function automatic bit [47:0] ring_request(bit write, bit [7:0] address, bit [31:0] data);
    return {NODE, 1'b0, write, 2'b00, address, data};
  endfunction

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [1:0] status,
                             output bit [31:0] value);
    int n;
    ring_answers.delete();
    @(negedge ring_clk);
    ring_in = ring_request(write, address, data);
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    while (ring_in_ready !== 1'b1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (ring_answers.size() == 0 && n < 300) begin
      @(posedge ring_clk);
      n++;
    end
    if (ring_answers.size() == 0) begin
      fail($sformatf("ring request to register %h not answered", address));
      status = 2'd3;
      value = '0;
      return;
    end
    status = ring_answers[0][41:40];
    value = ring_answers[0][31:0];
    ring_answers.delete();
  endtask

  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    bit [1:0] status;
    int tries;
    do begin
      ring_access(write, address, data, status, value);
      tries++;
    end while (status == RING_NOT_READY && tries < 20);
    if (status != RING_OK && write)
      fail($sformatf("write of register %h answered with status %0d", address, status));
    else if (status != RING_OK)
      fail($sformatf("read of register %h answered with status %0d", address, status));
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  // ===================================================================
  // SEQUENCING
  // ===================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_live(string what, int limit = 400);
    for (int n = 0; n < limit && core_state != CORE_LIVE; n++) @(negedge clk);
    if (core_state != CORE_LIVE) fail($sformatf("%s: readies still low %0d cycles on", what, limit));
  endtask

  function automatic bit ports_idle();
    foreach (port_queue[p]) if (port_queue[p].size() != 0) return 0;
    return offer == 0;
  endfunction

  task automatic wait_ports(string what, int limit = 2000);
    for (int n = 0; n < limit && !ports_idle(); n++) @(negedge clk);
    if (!ports_idle()) fail($sformatf("%s: records still offered on ports %b", what, offer));
  endtask

  task automatic stop_streams(string what);
    stream = '0;
    wait_ports(what);
  endtask

  task automatic drain(string what, int limit = 4000);
    int quiet;
    for (int n = 0; n < limit && quiet < 16; n++) begin
      @(negedge clk);
      quiet = host_quiet() ? quiet + 1 : 0;
    end
    if (quiet < 16)
      fail($sformatf("%s: link not quiet after %0d cycles (%0d responses, %0d fills, %0d snoops waiting)", what, limit,
                     responses.size(), fills.size(), snoops.size()));
  endtask

  // Waits for an event of a kind on a line after a cycle, and gives its index or -1.
  task automatic wait_event(int kind, bit [41:0] line, longint after, int limit, output int index);
    index = find_event(kind, line, after);
    for (int n = 0; n < limit && index < 0; n++) begin
      @(negedge clk);
      index = find_event(kind, line, after);
    end
  endtask

  // Every accepted record is in the host's copy of its line, and the engine holds no line.
  task automatic check_home(string what);
    int bad;
    foreach (expected[k]) begin
      bit [41:0] line;
      int q;
      line = k[43:2];
      q = int'(k[1:0]);
      if (engine_has.exists(line)) begin
        if (bad++ < 4) fail($sformatf("%s: line %h is still with the engine", what, line));
      end else if (!memory.exists(line)) begin
        if (bad++ < 4) fail($sformatf("%s: line %h of an accepted record never came home", what, line));
      end else if (memory[line][128*q +: 128] != expected[k]) begin
        if (bad++ < 4) fail($sformatf("%s: host copy of line %h quarter %0d lacks its record", what, line, q));
      end
    end
  endtask

  task automatic flush_home(string what);
    bit [31:0] value;
    drain(what);
    reg_write(REG_CTRL, 32'h3);
    value = 32'h2;
    for (int n = 0; n < 60 && value[1]; n++) reg_read(REG_CTRL, value);
    if (value[1]) fail($sformatf("%s: flush did not end", what));
    drain(what);
    check_home(what);
  endtask

  // The line must take a new ownership after a cycle and be pushed after that ownership's GO, with
  // every quarter as the host should hold it.
  task automatic expect_push(bit [41:0] line, longint after, string what);
    int rdown;
    int go;
    int evict;
    int data;
    bit [511:0] want;
    wait_event(EV_RDOWN, line, after, 400, rdown);
    if (rdown < 0) begin
      fail($sformatf("%s: line %h with its four records in takes no new ownership (no RdOwn)", what, line));
      return;
    end
    wait_event(EV_GO, line, events[rdown].at, 400, go);
    if (go < 0) begin
      fail($sformatf("%s: line %h: no GO after its RdOwn at cycle %0d", what, line, events[rdown].at));
      return;
    end
    wait_event(EV_EVICT, line, events[go].at - 1, 300, evict);
    if (evict < 0) begin
      fail($sformatf("%s: line %h with its four records in is not pushed after the GO of its next ownership (RdOwn %0d, GO %0d, no DirtyEvict in 300 cycles)",
                     what, line, events[rdown].at, events[go].at));
      return;
    end
    want = line_expect(line);
    wait_event(EV_PUSH_DATA, line, events[evict].at, 400, data);
    if (data < 0) begin
      fail($sformatf("%s: line %h: no write data after its DirtyEvict at cycle %0d", what, line, events[evict].at));
      return;
    end
    if (events[data].value != 0) fail($sformatf("%s: push data of line %h marked bogus", what, line));
    else if (memory[line] != want)
      for (int q = 0; q < 4; q++)
        if (memory[line][128*q +: 128] != want[128*q +: 128])
          fail($sformatf("%s: push data of line %h quarter %0d is %h, expected %h", what, line, q,
                         memory[line][128*q +: 128], want[128*q +: 128]));
    $display("%s: line %h RdOwn %0d, GO %0d, DirtyEvict %0d, data %0d", what, line, events[rdown].at, events[go].at,
             events[evict].at, events[data].at);
  endtask

  // One record to a line, granted (RdOwn, fill, GO) before the task returns.
  task automatic grant_record(int p, bit [41:0] line, int quarter, string what);
    longint start;
    int go;
    start = cyc;
    queue_record(p, line, quarter);
    wait_event(EV_GO, line, start, 300, go);
    if (go < 0) fail($sformatf("%s: line %h not granted", what, line));
  endtask

  // ===================================================================
  // POWER-UP
  // ===================================================================

  task automatic power_up();
    bit [31:0] value;
    host_reset();
    fork
      begin
        #(6 * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(5 * ring_period_ns);
        ring_rst_n = 1'b1;
      end
    join
    wait_live("power-up");
    reg_read(REG_STATUS, value);
    if (value[15:8] != 8'(TRACKER_ENTRIES))
      fail($sformatf("STATUS gives %0d tracker entries, the bench is built for %0d", value[15:8], TRACKER_ENTRIES));
  endtask

  // ===================================================================
  // 1. SNOOP READS
  // ===================================================================

  task automatic test_snoop_reads();
    bit [41:0] line_a;
    bit [41:0] line_b;
    bit [41:0] owned[7];
    int ids[7] = '{51, 9, 105, 93, 48, 98, 71};
    int index;
    longint start;
    check_snoop_data = 1;
    check_push_data = 1;
    snoop_gap = 2;
    drv_wdata_ready = 0;

    // two pushes waiting for link_wdata
    line_b = fresh_line();
    line_a = fresh_line();
    start = cyc;
    queue_line(0, line_b);
    wait_event(EV_PULL, line_b, start, 400, index);
    if (index < 0) fail($sformatf("line B %h not pulled", line_b));
    queue_line(1, line_a);
    wait_event(EV_PULL, line_a, start, 400, index);
    if (index < 0) fail($sformatf("line A %h not pulled", line_a));
    wait_cycles(20);
    if (link_wdata_valid !== 1'b1) fail("no push data waits on link_wdata");

    // seven owned lines with one record each
    foreach (owned[i]) begin
      owned[i] = fresh_line();
      grant_record(2, owned[i], i % 4, "owned line");
    end
    wait_cycles(10);

    // seven snoops, one every two cycles, then link_wdata_ready raised
    start = cyc;
    foreach (owned[i]) send_snoop(owned[i], ids[i]);
    for (int n = 0; n < 200 && !(snoops.size() == 0 && !snp_offer); n++) @(negedge clk);
    wait_cycles(60);
    $display("snoop_reads: %0d snoops answered before link_wdata_ready rises at cycle %0d",
             find_answers(ids), cyc);
    drv_wdata_ready = 1;
    wait_cycles(400);

    // every RspIFwdM has its one data transfer
    foreach (owned[i]) begin
      int id;
      id = ids[i];
      if (snoop_line[id] != owned[i] || snoop_req_at[id] <= start) fail($sformatf("snoop %0d never taken", id));
      else if (!snoop_answered[id]) fail($sformatf("snoop %0d of line %h not answered", id, owned[i]));
      else if (snoop_answer[id] != SNP_RSP_FWD_M) fail($sformatf("snoop %0d of owned line %h answered RspIHitI", id, owned[i]));
      else if (snoop_data_count[id] == 0)
        fail($sformatf("snoop %0d of line %h answered RspIFwdM, and its data never came on link_wdata", id, owned[i]));
    end
    if (engine_has.exists(line_a) || engine_has.exists(line_b)) fail("push data of line A or B not transferred");
    flush_home("snoop_reads");
  endtask

  function automatic int find_answers(int ids[7]);
    int n = 0;
    foreach (ids[i]) if (snoop_answered[ids[i]] && snoop_req_at[ids[i]] > 0) n++;
    return n;
  endfunction

  // ===================================================================
  // 2. RELEASED COUNT
  // ===================================================================

  bit [41:0] set_lines[5];

  task automatic fill_set(string what);
    for (int i = 0; i < 5; i++) set_lines[i] = line_in_set(TEST_SET, 35'h1_2340 + 35'(i * 7));
    for (int i = 0; i < 4; i++) grant_record(1, set_lines[i], 0, what);
    wait_cycles(10);
  endtask

  task automatic three_records(bit [41:0] line);
    for (int q = 1; q < 4; q++) queue_record(1, line, q);
  endtask

  // A fifth line of the set evicts a line with one record and takes its way, and the evicted line
  // then gets its other three records. Its new way evicts a second line, which gets the same.
  task automatic case_evict();
    bit [41:0] victim;
    bit [41:0] second;
    longint start;
    int index;
    fill_set("evict");
    start = cyc;
    queue_record(1, set_lines[4], 0);
    index = find_set_event(EV_EVICT, TEST_SET, set_lines[4], start);
    for (int n = 0; n < 300 && index < 0; n++) begin
      @(negedge clk);
      index = find_set_event(EV_EVICT, TEST_SET, set_lines[4], start);
    end
    if (index < 0) begin
      fail("evict: the fifth line of the set evicts no line");
      return;
    end
    victim = events[index].line;
    wait_event(EV_PUSH_DATA, victim, start, 300, index);
    wait_event(EV_GO, set_lines[4], start, 300, index);
    if (index < 0) fail("evict: the fifth line is not granted");
    wait_cycles(60);

    start = cyc;
    three_records(victim);
    expect_push(victim, start, "evict");

    // the line evicted to make room for the first one
    index = find_set_event(EV_EVICT, TEST_SET, victim, start);
    if (index < 0) begin
      $display("evict: no second line of the set was evicted");
      return;
    end
    second = events[index].line;
    wait_event(EV_PUSH_DATA, second, events[index].at, 300, index);
    wait_cycles(60);
    start = cyc;
    three_records(second);
    expect_push(second, start, "evict, second line");
  endtask

  // A line snooped with one record, whose way a new line of the set takes.
  task automatic case_snoop_taken();
    longint start;
    int index;
    fill_set("snoop_taken");
    check_snoop_data = 1;
    start = cyc;
    send_snoop(set_lines[0], 17);
    wait_event(EV_SNOOP_DATA, set_lines[0], start, 300, index);
    if (index < 0 || snoop_answer[17] != SNP_RSP_FWD_M) fail("snoop_taken: the owned line is not answered RspIFwdM with data");
    wait_cycles(20);
    start = cyc;
    grant_record(1, set_lines[4], 0, "snoop_taken");
    index = find_set_event(EV_EVICT, TEST_SET, 42'h0, start);
    if (index >= 0)
      fail($sformatf("snoop_taken: a new line of a set with a released way evicted line %h", events[index].line));
    wait_cycles(60);
    start = cyc;
    three_records(set_lines[0]);
    expect_push(set_lines[0], start, "snoop_taken");
  endtask

  // A record that waits for an evicted line's way while a snoop frees another way of the set.
  task automatic case_snoop_frees();
    bit [41:0] victim;
    bit [41:0] snooped;
    longint start;
    int index;
    fill_set("snoop_frees");
    hold_pulls = 1;
    start = cyc;
    queue_record(1, set_lines[4], 0);
    index = find_set_event(EV_EVICT, TEST_SET, set_lines[4], start);
    for (int n = 0; n < 300 && index < 0; n++) begin
      @(negedge clk);
      index = find_set_event(EV_EVICT, TEST_SET, set_lines[4], start);
    end
    if (index < 0) begin
      fail("snoop_frees: the fifth line of the set evicts no line");
      return;
    end
    victim = events[index].line;
    snooped = victim == set_lines[1] ? set_lines[2] : set_lines[1];
    wait_cycles(10);
    send_snoop(snooped, 23);
    wait_event(EV_SNOOP_DATA, snooped, start, 300, index);
    if (index < 0 || snoop_answer[23] != SNP_RSP_FWD_M) fail("snoop_frees: the owned line is not answered RspIFwdM with data");
    wait_cycles(60);
    index = find_event(EV_RDOWN, set_lines[4], start);
    if (index >= 0) $display("snoop_frees: line %h evicted, line %h snooped, and the waiting record took a way at once",
                             victim, snooped);
    else $display("snoop_frees: line %h evicted, line %h snooped, and the waiting record waits for the pull", victim,
                  snooped);
    hold_pulls = 0;
    wait_event(EV_GO, set_lines[4], start, 300, index);
    if (index < 0) fail("snoop_frees: the fifth line is not granted");
    wait_cycles(60);
    start = cyc;
    three_records(snooped);
    expect_push(snooped, start, "snoop_frees");
  endtask

  // Part-filled lines pushed by a flush, one of whose ways a new line of the set takes.
  task automatic case_flush();
    bit [31:0] value;
    longint start;
    fill_set("flush");
    reg_write(REG_CTRL, 32'h3);
    value = 32'h2;
    for (int n = 0; n < 60 && value[1]; n++) reg_read(REG_CTRL, value);
    if (value[1]) fail("flush: the flush did not end");
    drain("flush");
    for (int i = 0; i < 4; i++)
      if (engine_has.exists(set_lines[i])) fail($sformatf("flush: line %h not pushed by the flush", set_lines[i]));
    grant_record(1, set_lines[4], 0, "flush");
    wait_cycles(60);
    for (int i = 0; i < 4; i++) begin
      start = cyc;
      three_records(set_lines[i]);
      expect_push(set_lines[i], start, $sformatf("flush, line %0d", i));
      wait_cycles(20);
    end
  endtask

  // Sixteen lines, each snooped with one record and its way taken by the next, fill the table of
  // released lines, the oldest deepest. Each then comes back into a way that a full push left
  // without history, so no line is kept in its place and the table does not move: it resumes its
  // count there, and after its next push it counts its own records from none.
  localparam int RELEASED_TABLE = 16;

  task automatic case_returned();
    bit [41:0] kept[RELEASED_TABLE];
    bit [41:0] line;
    longint start;
    int index;
    fill_set("returned");
    check_snoop_data = 1;
    check_push_data = 1;

    // released with one record, and the way taken by the next line
    line = set_lines[0];
    for (int k = 0; k < RELEASED_TABLE; k++) begin
      bit [41:0] next;
      start = cyc;
      send_snoop(line, 17 + k);
      wait_event(EV_SNOOP_DATA, line, start, 300, index);
      if (index < 0 || snoop_answer[17 + k] != SNP_RSP_FWD_M)
        fail($sformatf("returned: owned line %h is not answered RspIFwdM with data", line));
      wait_cycles(10);
      kept[k] = line;
      next = line_in_set(TEST_SET, 35'h1_2400 + 35'(k));
      grant_record(1, next, 0, "returned");
      line = next;
      wait_cycles(10);
    end

    // a full push leaves a way without history
    start = cyc;
    three_records(set_lines[1]);
    wait_event(EV_PUSH_DATA, set_lines[1], start, 400, index);
    if (index < 0) fail($sformatf("returned: line %h with its four records in is not pushed", set_lines[1]));
    wait_cycles(20);

    for (int k = 0; k < RELEASED_TABLE; k++) begin
      line = kept[k];

      // back in that way with its count
      start = cyc;
      three_records(line);
      expect_push(line, start, $sformatf("returned, table entry %0d", RELEASED_TABLE - 1 - k));
      wait_cycles(10);

      // three records since that push
      start = cyc;
      three_records(line);
      wait_event(EV_GO, line, start, 300, index);
      if (index < 0) begin
        fail($sformatf("returned: line %h takes no new ownership after its push", line));
        return;
      end
      wait_cycles(40);
      index = find_event(EV_EVICT, line, start);
      if (index >= 0) begin
        fail($sformatf("returned: line %h, table entry %0d, pushed at cycle %0d with three records since its last push",
                       line, RELEASED_TABLE - 1 - k, events[index].at));
        return;
      end

      // the fourth
      start = cyc;
      queue_record(1, line, 0);
      wait_event(EV_PUSH_DATA, line, start, 300, index);
      if (index < 0) begin
        fail($sformatf("returned: line %h with its four records in is not pushed", line));
        return;
      end
      wait_cycles(10);
    end
  endtask

  task automatic test_released_count();
    if (case_name == "") case_name = "evict";
    case (case_name)
      "evict": case_evict();
      "snoop_taken": case_snoop_taken();
      "snoop_frees": case_snoop_frees();
      "flush": case_flush();
      "returned": case_returned();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    flush_home({"released_count ", case_name});
  endtask

  // ===================================================================
  // 3. LATE BOGUS
  // ===================================================================

  // Two pushes wait on a stalled link_wdata, the first offered at the pins and the second behind it;
  // snoops then take one or both lines before link_wdata_ready rises.
  task automatic bogus_round(bit snoop_first, bit snoop_second, string what);
    bit [41:0] first;
    bit [41:0] second;
    longint start;
    int index;
    int id;
    drv_wdata_ready = 0;
    first = fresh_line();
    second = fresh_line();
    start = cyc;
    queue_line(0, first);
    wait_event(EV_PULL, first, start, 400, index);
    wait_cycles(12);
    if (link_wdata_valid !== 1'b1 || int'(link_wdata_tag) < 64) fail($sformatf("%s: first push data not offered", what));
    queue_line(0, second);
    wait_event(EV_PULL, second, start, 400, index);
    if (index < 0) fail($sformatf("%s: second line not pulled", what));
    wait_cycles(20);
    id = 30;
    if (snoop_second) send_snoop(second, id++);
    if (snoop_first) send_snoop(first, id++);
    for (int n = 0; n < 200 && !(snoops.size() == 0 && !snp_offer); n++) @(negedge clk);
    wait_cycles(20);
    for (int i = 30; i < id; i++)
      if (!snoop_answered[i] || snoop_answer[i] != SNP_RSP_FWD_M)
        fail($sformatf("%s: snoop %0d of a pushing line not answered RspIFwdM before link_wdata_ready rises", what, i));
    drv_wdata_ready = 1;
    wait_event(EV_PUSH_DATA, second, start, 200, index);
    if (index < 0) fail($sformatf("%s: write-pull data of the second line not transferred", what));
    else $display("%s: first line's data first offered at %0d, second line's at %0d with link_wdata_bogus %0d", what,
                  first_offer_of[first], first_offer_of[second], events[index].value);
    drain(what);
  endtask

  task automatic test_late_bogus();
    check_snoop_data = 1;
    check_push_data = 1;
    bogus_round(0, 1, "snoop to the line whose data waits behind another push");
    bogus_round(1, 1, "snoops to both lines, the first one's data already offered");
    hold_pulls = 1;
    begin
      bit [41:0] line;
      longint start;
      int index;
      line = fresh_line();
      start = cyc;
      queue_line(0, line);
      wait_event(EV_EVICT, line, start, 400, index);
      wait_cycles(5);
      send_snoop(line, 40);
      wait_event(EV_SNOOP_DATA, line, start, 200, index);
      hold_pulls = 0;
      wait_event(EV_PUSH_DATA, line, start, 200, index);
      if (index < 0 || events[index].value != 1) fail("snoop before the GO_WritePull: write-pull data not marked bogus");
    end
    flush_home("late_bogus");
  endtask

  // ===================================================================
  // 4. RATE
  // ===================================================================

  task automatic test_rate();
    int rdown_trip;
    int evict_trip;
    int queue_kib;
    int warm;
    int window;
    longint records_start;
    longint records;
    real rate;
    if (!$value$plusargs("rdown_trip=%d", rdown_trip)) rdown_trip = 4 * TRACKER_ENTRIES - 8;
    if (!$value$plusargs("evict_trip=%d", evict_trip)) evict_trip = 4 * TRACKER_ENTRIES - 16;
    if (!$value$plusargs("queue_kib=%d", queue_kib)) queue_kib = 4;
    if (!$value$plusargs("warm=%d", warm)) warm = 1500;
    if (!$value$plusargs("window=%d", window)) window = 4000;
    if (rdown_trip > 4 * TRACKER_ENTRIES - 8 || evict_trip > 4 * TRACKER_ENTRIES - 16)
      $display("rate: round trips %0d/%0d lie beyond the bounds %0d/%0d", rdown_trip, evict_trip,
               4 * TRACKER_ENTRIES - 8, 4 * TRACKER_ENTRIES - 16);
    log_events = 0;
    check_push_data = 1;
    fill_delay = 2;
    go_delay = rdown_trip;
    pull_delay = evict_trip;
    for (int p = 0; p < 8; p++) begin
      stream_base[p] = 48'h0040_0000_0000 + 48'(p) * 48'(queue_kib) * 48'd1024;
      stream_next[p] = 0;
    end
    stream_lines = 64;
    stream = 8'hFF;
    wait_cycles(warm);
    records_start = accepted_total;
    rate_window = 1;
    wait_cycles(window);
    rate_window = 0;
    records = accepted_total - records_start;
    rate = real'(records) / real'(window);
    $display("rate: N %0d, RdOwn round trip %0d, DirtyEvict round trip %0d, queues %0d KiB apart: %0d records in %0d cycles (%0.4f)",
             TRACKER_ENTRIES, rdown_trip, evict_trip, queue_kib, records, window, rate);
    $display("rate: longest round trips seen %0d and %0d cycles, %0d responses moved earlier and %0d later for one a cycle",
             max_rdown_trip, max_evict_trip, moved_early, moved_late);
    $display("rate: at most %0d RdOwn and %0d DirtyEvict requests outstanding at once", max_own_outstanding,
             max_push_outstanding);
    if (idle_cycles > 0) $display("rate: no record taken in %0d cycles, first at%s", idle_cycles, idle_list);
    if (records < window) fail($sformatf("%0d records in %0d cycles (%0.4f), below one a cycle", records, window, rate));
  endtask

  // ===================================================================
  // 5. RESET READY
  // ===================================================================

  // Starting points: 0 idle, 1 records streaming on every port with the host answering, 2 a fill and
  // a GO_WritePull held by the host for the edge at which the reset acts.
  task automatic core_reset_round(int kind, int phase, int length);
    string kind_name;
    bit [41:0] pending_line;
    bit [41:0] pushing_line;
    longint start;
    int index;
    real offset;
    if (kind == 0) kind_name = "idle";
    else if (kind == 1) kind_name = "streaming";
    else kind_name = "held responses";
    reset_name = $sformatf("core reset %0d (%s, fall at %0d/%0d of the period, %0d cycles)", resets_total + 1,
                           kind_name, 2 * phase + 1, 2 * CORE_PHASES, length);
    reset_kind = kind;
    start = cyc;
    if (kind == 1) begin
      for (int p = 0; p < 8; p++) begin
        stream_base[p] = {fresh_line(), 6'h0};
        stream_next[p] = 0;
      end
      stream_lines = 16;
      stream = 8'hFF;
      wait_cycles(100 + 13 * phase);
    end else if (kind == 2) begin
      pending_line = fresh_line();
      pushing_line = fresh_line();
      held_go[pending_line] = 1;
      held_fill[pending_line] = 1;
      held_pull[pushing_line] = 1;
      queue_record(3, pending_line, 1);
      queue_line(4, pushing_line);
      wait_event(EV_EVICT, pushing_line, start, 300, index);
      if (index < 0) begin
        fail($sformatf("%s: no DirtyEvict of the held line", reset_name));
        return;
      end
      reset_pull_tag = 7'(events[index].tag);
      wait_event(EV_RDOWN, pending_line, start, 300, index);
      if (index < 0) begin
        fail($sformatf("%s: no RdOwn of the held line", reset_name));
        return;
      end
      reset_fill_tag = 7'(events[index].tag);
      reset_fill_line = pending_line;
      wait_cycles(5 + phase);
    end else begin
      wait_cycles(20 + 7 * phase);
    end

    // fall between two edges, for the minimum length, with the link reset at the same time
    offset = period_ns * (real'(phase) + 0.5) / real'(CORE_PHASES);
    @(posedge clk);
    #(offset);
    reset_faulty = 0;
    core_edges = 0;
    rise_edges = 0;
    core_state = CORE_DROP;
    rst_n = 1'b0;
    rsp_offer = 0;
    fill_offer = 0;
    snp_offer = 0;
    resets_total++;
    #(real'(length) * period_ns);
    rst_n = 1'b1;
    rsp_offer = 0;
    fill_offer = 0;
    wait_live(reset_name, 400);

    // first cycle after the clear
    if (clear_end_offers == 8'h00)
      fail($sformatf("%s: no record offered in the first cycle after the clear", reset_name));
    else if (clear_end_taken != clear_end_offers)
      fail($sformatf("%s: records offered in the first cycle after the clear on ports %b, taken on %b", reset_name,
                     clear_end_offers, clear_end_taken));
    if (!clear_end_snoop) fail($sformatf("%s: the snoop offered in the first cycle after the clear was not taken", reset_name));
    stream = '0;
    wait_ports(reset_name);
    drain(reset_name);
    if (!snoop_answered[reset_snoop_id] || snoop_answer[reset_snoop_id] != SNP_RSP_HIT_I)
      fail($sformatf("%s: the snoop taken after the clear was not answered RspIHitI", reset_name));
    flush_home(reset_name);
  endtask

  // A ring reset with a packet offered at the fall, and a request to this node offered from the edge at
  // which the reset acts. At the fall: 0 a packet to forward with the core idle, 1 the same with
  // records streaming on four ports, 2 a request to this node, which is taken in the synchronizer's
  // edges and dropped with the node's state.
  task automatic ring_reset_round(int kind, int phase);
    string name;
    real offset;
    int edges;
    int after_rise;
    int taken_edge;
    bit reported;
    longint records_start;
    longint fall_cycle;
    longint rise_cycle;
    string kind_name;
    if (kind == 0) kind_name = "packet to forward";
    else if (kind == 1) kind_name = "packet to forward, records streaming";
    else kind_name = "request to this node";
    name = $sformatf("ring reset %0d (%s, fall at %0d/%0d of the ring period)", phase + 1 + kind * RING_PHASES,
                     kind_name, 2 * phase + 1, 2 * RING_PHASES);
    if (kind == 1) begin
      for (int p = 0; p < 4; p++) begin
        stream_base[p] = {fresh_line(), 6'h0};
        stream_next[p] = 0;
      end
      stream_lines = 16;
      stream = 8'h0F;
      wait_cycles(50);
    end
    offset = ring_period_ns * (real'(phase) + 0.5) / real'(RING_PHASES);
    ring_monitor = 0;
    ring_answers.delete();

    // fall with a packet offered
    @(posedge ring_clk);
    #(0.05);
    ring_in = kind == 2 ? ring_request(0, REG_STATUS, 0) : {NODE + 4'd1, 1'b0, 1'b0, 2'b00, 8'h10, 32'h5A5A_0000 + 32'(phase)};
    ring_in_valid = 1'b1;
    #(offset - 0.05);
    ring_rst_n = 1'b0;
    records_start = accepted_total;
    fall_cycle = cyc;
    fork
      begin
        #(real'(RING_RESET_CYCLES) * ring_period_ns);
        ring_rst_n = 1'b1;
      end
    join_none

    // edge by edge until the request offered during the reset is taken
    edges = 0;
    after_rise = 0;
    taken_edge = -1;
    reported = 0;
    while (taken_edge < 0 && after_rise <= RING_LOW_UNTIL + RING_TAKE_BOUND) begin
      bit taken;
      @(posedge ring_clk);
      edges++;
      if (ring_rst_n === 1'b1) after_rise++;
      taken = ring_in_valid && ring_in_ready === 1'b1;
      if (edges >= RING_LOW_FROM && after_rise <= RING_LOW_UNTIL) begin
        if ((ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) && !reported) begin
          string took;
          took = "";
          if (taken) took = "; the offered request was taken";
          fail($sformatf("%s: at edge %0d after ring_rst_n fell (%0d after it rose) ring_in_ready %b ring_out_valid %b%s",
                         name, edges, after_rise, ring_in_ready, ring_out_valid, took));
          reported = 1;
        end
        if (taken) taken_edge = -2;
      end else if (edges >= RING_LOW_FROM && taken) begin
        taken_edge = after_rise;
      end
      if (ring_out_valid === 1'b1 && ring_rst_n === 1'b1 && after_rise > RING_LOW_UNTIL && ring_out[43] && ring_out[47:44] == NODE)
        ring_answers.push_back(ring_out);
      #(0.05);
      if (taken) ring_in_valid = 1'b0;
      if (edges == RING_LOW_FROM - 1) begin
        ring_in = ring_request(0, REG_CTRL, 0);
        ring_in_valid = 1'b1;
      end
      if (taken_edge == -2) break;
    end
    rise_cycle = cyc;
    if (taken_edge >= 0 && taken_edge < ring_take_first) ring_take_first = taken_edge;
    if (taken_edge > ring_take_last) ring_take_last = taken_edge;
    if (taken_edge == -1)
      fail($sformatf("%s: the request offered during the reset was not taken within %0d edges after the reset ended",
                     name, RING_TAKE_BOUND));
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // the request taken after the reset is answered, and nothing else comes out
    for (int n = 0; n < 40 && ring_answers.size() == 0; n++) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out[43] && ring_out[47:44] == NODE) ring_answers.push_back(ring_out);
    end
    if (taken_edge >= 0) begin
      if (ring_answers.size() == 0) fail($sformatf("%s: the request taken after the reset was not answered", name));
      else if (ring_answers[0][39:32] != REG_CTRL || ring_answers[0][41:40] != RING_OK || ring_answers[0][2:0] != 3'h1)
        fail($sformatf("%s: the answer after the reset is %h, expected CTRL 1 with status OK", name, ring_answers[0]));
    end
    ring_answers.delete();
    repeat (4) @(posedge ring_clk);
    ring_monitor = 1;
    if (kind == 1) begin
      if (accepted_total - records_start < (rise_cycle - fall_cycle) / 2)
        fail($sformatf("%s: %0d records accepted in the %0d core cycles of the ring reset", name,
                       accepted_total - records_start, rise_cycle - fall_cycle));
      stop_streams(name);
      flush_home(name);
    end
    wait_cycles(10);
  endtask
  task automatic test_reset_ready();
    int ring_bad;
    check_snoop_data = 1;
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < CORE_PHASES; phase++)
        core_reset_round(kind, phase, phase == CORE_PHASES - 1 ? CORE_RESET_CYCLES + 3 : CORE_RESET_CYCLES);
    $display("reset_ready: %0d of %0d core resets had a ready high at or after edge %0d after rst_n fell",
             resets_faulty, resets_total, CORE_LOW_FROM);
    $display("reset_ready: the readies rose at edge %0d to %0d after rst_n rose", clear_shortest, clear_longest);
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < RING_PHASES; phase++) begin
        int e;
        e = errors;
        ring_reset_round(kind, phase);
        if (errors != e) ring_bad++;
      end
    $display("reset_ready: %0d of %0d ring resets failed a check", ring_bad, 3 * RING_PHASES);
    $display("reset_ready: the request offered during a ring reset was taken at edge %0d to %0d after ring_rst_n rose",
             ring_take_first, ring_take_last);
  endtask

  // ===================================================================
  // 6. WAY CHOICE
  // ===================================================================

  function automatic int rdowns_so_far();
    int n = 0;
    foreach (events[i]) if (events[i].kind == EV_RDOWN) n++;
    return n;
  endfunction

  // One set as the interface gives it: each way unused, holding a line, or released (invalid with
  // record bits). A new line takes the first unused way at or after the way counter, else the
  // lowest-numbered released way, and points the pair bit at the other pair and that pair's bit at
  // the other way. Every line here gets one record, so allocations are the only touches.
  localparam int WAY_UNUSED = 0;
  localparam int WAY_HELD = 1;
  localparam int WAY_RELEASED = 2;

  int way_state[4];
  bit [41:0] way_line[4];
  int pair_pointer;
  int way_pointer[2];
  string way_order;

  function automatic void model_clear();
    foreach (way_state[w]) way_state[w] = WAY_UNUSED;
    pair_pointer = 0;
    way_pointer = '{0, 0};
    way_order = "";
  endfunction

  function automatic int model_way(int counter);
    for (int j = 0; j < 4; j++) if (way_state[(counter + j) % 4] == WAY_UNUSED) return (counter + j) % 4;
    for (int w = 0; w < 4; w++) if (way_state[w] == WAY_RELEASED) return w;
    return -1;
  endfunction

  // Lines elsewhere, each an RdOwn, until the counter has moved by the given steps.
  task automatic advance_counter(int steps);
    int target;
    target = (rdowns_so_far() + steps) % 4;
    while (rdowns_so_far() % 4 != target) grant_record(0, fresh_line(), 0, "way_choice");
  endtask

  task automatic allocate_in_set(bit [41:0] line);
    int w;
    w = model_way(rdowns_so_far() % 4);
    grant_record(2, line, 0, "way_choice");
    way_state[w] = WAY_HELD;
    way_line[w] = line;
    pair_pointer = 1 - w / 2;
    way_pointer[w / 2] = 1 - w % 2;
    way_order = {way_order, $sformatf(" %0d", w)};
  endtask

  task automatic release_in_set(int w, int id);
    longint start;
    int index;
    start = cyc;
    send_snoop(way_line[w], id);
    wait_event(EV_SNOOP_DATA, way_line[w], start, 300, index);
    if (index < 0 || snoop_answer[id] != SNP_RSP_FWD_M)
      fail($sformatf("way_choice: owned line %h is not answered RspIFwdM with data", way_line[w]));
    way_state[w] = WAY_RELEASED;
    wait_cycles(10);
  endtask

  // A further line of the full set pushes the line in the way that the bits point at.
  task automatic expect_victim(bit [6:0] set, bit [41:0] incoming, string round);
    int victim_way;
    longint start;
    int index;
    victim_way = 2 * pair_pointer + way_pointer[pair_pointer];
    wait_cycles(10);
    start = cyc;
    queue_record(2, incoming, 0);
    index = find_set_event(EV_EVICT, set, incoming, start);
    for (int n = 0; n < 300 && index < 0; n++) begin
      @(negedge clk);
      index = find_set_event(EV_EVICT, set, incoming, start);
    end
    if (index < 0) begin
      fail($sformatf("way_choice %s: the new line of full set %0d evicts no line", round, set));
      return;
    end
    if (events[index].line != way_line[victim_way])
      fail($sformatf("way_choice %s: lines allocated into ways%s, so line %h in way %0d is the victim, but line %h is pushed",
                     round, way_order, way_line[victim_way], victim_way, events[index].line));
    else
      $display("way_choice %s: lines allocated into ways%s, victim in way %0d pushed at cycle %0d", round, way_order,
               victim_way, events[index].at);
    wait_event(EV_GO, incoming, start, 300, index);
    if (index < 0) fail($sformatf("way_choice %s: the new line of set %0d is not granted", round, set));
    wait_cycles(20);
  endtask

  // Round A finds the first unused way one, two and three places after the counter, and round B
  // puts the only unused way three places after it with a released way below.
  task automatic test_way_choice();
    bit [6:0] set_a = 7'd20;
    bit [6:0] set_b = 7'd45;
    int steps[4] = '{0, 3, 3, 0};
    check_push_data = 1;
    check_snoop_data = 1;
    reserved_set[set_a] = 1;
    reserved_set[set_b] = 1;

    model_clear();
    advance_counter((5 - rdowns_so_far() % 4) % 4);
    for (int i = 0; i < 4; i++) begin
      advance_counter(steps[i]);
      allocate_in_set(line_in_set(set_a, 35'h2_5000 + 35'(i)));
    end
    expect_victim(set_a, line_in_set(set_a, 35'h2_5004), "A");

    model_clear();
    advance_counter((4 - rdowns_so_far() % 4) % 4);
    for (int i = 0; i < 3; i++) allocate_in_set(line_in_set(set_b, 35'h2_6000 + 35'(i)));
    release_in_set(0, 60);
    advance_counter(1);
    allocate_in_set(line_in_set(set_b, 35'h2_6003));
    allocate_in_set(line_in_set(set_b, 35'h2_6004));
    expect_victim(set_b, line_in_set(set_b, 35'h2_6005), "B");

    flush_home("way_choice");
  endtask

  // ===================================================================
  // 7. RECORD HOLD
  // ===================================================================

  // Records to one quarter of one line, one a cycle from every port, keep that macro's write queue
  // at one entry. A write pull of a line of the same way pair takes the macro for a cycle and leaves
  // a second entry, and a fill of that way pair then finds no room until the head stops taking
  // records. A second fill waits in the pin register meanwhile, with link_rdata_ready low. Ways
  // follow the way counter from the reset: the streamed line, the pulled line and both filled lines
  // stand in way pair 0.
  task automatic test_record_hold();
    bit [41:0] streamed;
    bit [41:0] pulled;
    bit [41:0] others[2];
    bit [41:0] filled[2];
    longint start;
    int index;
    check_push_data = 1;
    check_snoop_data = 1;
    streamed = line_in_set(7'd30, 35'h3_1000);
    pulled = line_in_set(7'd31, 35'h3_1001);
    others[0] = line_in_set(7'd32, 35'h3_1002);
    others[1] = line_in_set(7'd33, 35'h3_1003);
    filled[0] = line_in_set(7'd34, 35'h3_1004);
    filled[1] = line_in_set(7'd35, 35'h3_1005);
    if (rdowns_so_far() != 0) fail("record_hold: the way counter does not start at 0");

    // ways 0 to 3, then ways 0 and 1 with their fills held
    start = cyc;
    grant_record(0, streamed, 0, "record_hold");
    held_pull[pulled] = 1;
    queue_line(1, pulled);
    wait_event(EV_EVICT, pulled, start, 300, index);
    if (index < 0) fail($sformatf("record_hold: line %h with its four records in is not pushed", pulled));
    grant_record(2, others[0], 0, "record_hold");
    grant_record(2, others[1], 0, "record_hold");
    foreach (filled[i]) begin
      held_fill[filled[i]] = 1;
      queue_record(3 + i, filled[i], 1);
    end
    foreach (filled[i]) begin
      wait_event(EV_RDOWN, filled[i], start, 300, index);
      if (index < 0) fail($sformatf("record_hold: no RdOwn of line %h", filled[i]));
    end
    wait_cycles(10);

    // quarter 0 of the streamed line from every port
    for (int n = 0; n < 30; n++)
      for (int p = 0; p < 8; p++) queue_record(p, streamed, 0);
    wait_cycles(24);

    // the pull's line read, then both fills
    start = cyc;
    held_pull.delete(pulled);
    wait_event(EV_PUSH_DATA, pulled, start, 100, index);
    if (index < 0) fail($sformatf("record_hold: write data of line %h not sent while records stream", pulled));
    wait_cycles(4);
    start = cyc;
    foreach (filled[i]) held_fill.delete(filled[i]);
    foreach (filled[i]) begin
      wait_event(EV_FILL, filled[i], start, 400, index);
      if (index < 0) fail($sformatf("record_hold: fill of line %h not taken", filled[i]));
      else $display("record_hold: fill of line %h taken at cycle %0d, %0d cycles after its release", filled[i],
                    events[index].at, events[index].at - start);
    end
    if (offer == '0) fail("record_hold: the records stopped before the fills were taken, so nothing held the head");

    wait_ports("record_hold");
    $display("record_hold: link_rdata_ready was low for at most %0d cycles at a time", rdata_low_longest);
    if (rdata_low_longest < 5) fail("record_hold: link_rdata_ready was never low for five cycles, so no fill waited long enough to hold the head");
    flush_home("record_hold");
  endtask

  // ===================================================================
  // START
  // ===================================================================

  function automatic string rule_of(string name);
    case (name)
      "snoop_reads":
        return "interface, Link protocol: a snoop answered RspIFwdM sends its line once on link_wdata, with link_wdata_snoop set and the snoop's id as tag";
      "released_count":
        if (case_name == "returned")
          return "interface, Line states: the record bits count the records received since the line was last pushed";
        else
          return "requirements, Function: once a line's four records are in, the engine pushes the line as a dirty writeback";
      "late_bogus":
        return "specification, Protocol models: whether write-pull data is bogus is fixed when it is first offered on link_wdata";
      "rate":
        return "interface, Throughput and latency: one record a cycle across all ports while each round trip stays within its bound";
      "reset_ready":
        return "requirements: no port accepts a transfer while the logic behind it is in reset (interface, Resets)";
      "way_choice":
        return "interface, Conflicts and their outcomes: a new line takes the first unused way at or after the way counter, else the lowest-numbered released way, and a full set pushes the line that the pseudo-LRU bits point at";
      "record_hold":
        return "interface, Link protocol: link_rdata_ready is low for at most 11 + 2R cycles at a time";
      default: return "unknown test";
    endcase
  endfunction

  task automatic end_run();
    rdata_ready_final();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s%s: %s (%0d errors, first: %s)", test_name, case_name == "" ? "" : {" ", case_name},
                  rule, errors, first_error);
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "snoop_reads";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    rule = rule_of(test_name);
    foreach (fill_done_at[t]) fill_done_at[t] = -1;
    watchdog_ns = 120000.0 * period_ns;
    $display("RUN test %s%s seed %0d period %0.4f ns, %0d tracker entries", test_name,
             case_name == "" ? "" : {" case ", case_name}, seed, period_ns, TRACKER_ENTRIES);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.3 * period_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
        end_run();
      end
    join_none
    power_up();
    case (test_name)
      "snoop_reads": test_snoop_reads();
      "released_count": test_released_count();
      "late_bogus": test_late_bogus();
      "rate": test_rate();
      "reset_ready": test_reset_ready();
      "way_choice": test_way_choice();
      "record_hold": test_record_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
