`timescale 1ns/100fs

module cwb_halt_tb;

  // REGISTERS AND CODES
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_ERR_INFO = 8'h08;
  localparam bit [7:0] REG_ERR_ADDR = 8'h0C;
  localparam bit [7:0] REG_RECORDS = 8'h10;
  localparam bit [1:0] REQ_RDOWN = 2'd1;
  localparam bit [1:0] REQ_DIRTY_EVICT = 2'd2;
  localparam bit [1:0] RSP_GO = 2'd1;
  localparam bit [1:0] RSP_GO_WRITE_PULL = 2'd2;
  localparam bit [1:0] SNP_RSP_HIT_I = 2'd1;
  localparam bit [1:0] SNP_RSP_FWD_M = 2'd2;
  localparam bit [1:0] RING_OK = 2'd0;
  localparam bit [1:0] RING_NOT_READY = 2'd1;
  localparam bit [3:0] NODE = 4'd5;

  // The delay from a record's port transfer to the capture of its error is not specified, so these
  // bounds allow for the skid buffer and the arbiter: a few cycles on an otherwise idle port, and
  // two skid entries of every port when all ports are busy.
  localparam int CAPTURE_IDLE_MAX = 4;
  localparam int CAPTURE_BUSY_MAX = 20;

  // SETTINGS
  string test_name = "halt";
  int seed = 1;
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  int errors = 0;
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

  nectarine_cwb dut (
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
    $display("ERROR cycle %0d: %s", cyc, message);
  endfunction

  // ===================================================================
  // ENGINE PORTS
  // ===================================================================

  typedef struct {
    bit [47:0]  addr;
    bit [127:0] data;
    longint     at;  // first cycle in which it may be offered
  } record_t;

  record_t port_queue[8][$];
  bit [7:0] offer = '0;
  record_t offered[8];
  bit [7:0] stream = '0;  // ports that offer a new record whenever the last is taken
  bit [41:0] stream_line[8];
  int stream_quarter[8];
  bit [41:0] next_line = 42'h3_0000_0000;

  bit [127:0] expected[bit [43:0]];  // record data by line and quarter
  longint aligned_total = 0;         // aligned records accepted since the core reset
  longint port_last_accept[8];
  bit [47:0] port_last_addr[8];
  longint accepted_total = 0;
  longint accepted_at_error = 0;
  longint error_record_at = -1;      // transfer cycle of the latest misaligned record
  int error_record_port = -1;

  longint low_since = -1;            // first cycle of the current run with every eng_ready low
  longint stop_watch_from = 0;
  longint stop_at = -1;              // first such cycle at or after stop_watch_from
  bit ports_shut = 0;                // every eng_ready must stay low
  string shut_reason = "";

  function automatic bit [41:0] fresh_line();
    next_line = next_line + 42'h1_0041;
    return next_line;
  endfunction

  function automatic bit [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic queue_record(int p, bit [47:0] addr, longint at = 0);
    record_t r;
    r.addr = addr;
    r.data = random_data();
    r.at = at;
    port_queue[p].push_back(r);
  endtask

  function automatic record_t stream_record(int p);
    record_t r;
    if (stream_quarter[p] == 0) stream_line[p] = fresh_line();
    r.addr = {stream_line[p], 2'(stream_quarter[p]), 4'h0};
    r.data = random_data();
    r.at = 0;
    stream_quarter[p] = (stream_quarter[p] + 1) % 4;
    return r;
  endfunction

  task automatic take_records();
    for (int p = 0; p < 8; p++) begin
      if (offer[p] && eng_ready[p] === 1'b1) begin
        bit [47:0] addr;
        addr = offered[p].addr;
        if (ports_shut) fail($sformatf("port %0d accepted record %h %s", p, addr, shut_reason));
        offer[p] = 0;
        accepted_total++;
        port_last_accept[p] = cyc;
        port_last_addr[p] = addr;
        if (addr[3:0] == 4'h0) begin
          expected[{addr[47:6], addr[5:4]}] = offered[p].data;
          aligned_total++;
        end else begin
          error_record_at = cyc;
          error_record_port = p;
          accepted_at_error = accepted_total;
        end
      end
    end
    if (eng_ready === 8'h00) begin
      if (low_since < 0) low_since = cyc;
      if (stop_at < 0 && cyc >= stop_watch_from) stop_at = cyc;
    end else begin
      low_since = -1;
      if (ports_shut) fail($sformatf("eng_ready %b %s", eng_ready, shut_reason));
    end
  endtask

  task automatic port_step();
    for (int p = 0; p < 8; p++) begin
      if (offer[p]) continue;
      if (port_queue[p].size() > 0) begin
        if (port_queue[p][0].at <= cyc + 1) begin
          offered[p] = port_queue[p].pop_front();
          offer[p] = 1;
        end
      end else if (stream[p]) begin
        offered[p] = stream_record(p);
        offer[p] = 1;
      end
    end
  endtask

  // ===================================================================
  // HOST
  // ===================================================================

  typedef struct {
    bit [1:0] opcode;
    bit [6:0] tag;
    longint   due;
    bit       bad;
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

  bit [511:0] memory[bit [41:0]];
  bit engine_has[bit [41:0]];       // RdOwn seen, line not yet home
  bit held_go[bit [41:0]];          // GO and data of these lines wait
  bit hold_pulls = 0;
  longint evict_at[bit [41:0]];
  bit [41:0] own_line[64];
  bit [41:0] push_line[64];
  bit fill_done[64];
  bit pulled[64];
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
  bit [41:0] snoop_line_of[128];
  bit snoop_answered[128];
  bit snoop_data_seen[128];
  bit [1:0] snoop_answer[128];
  int next_snoop_id = 0;
  longint bad_response_at = -1;
  longint responses_taken = 0;
  longint last_response_at = -1;
  longint last_wdata_at = -1;

  function automatic bit [511:0] fill_of(bit [41:0] line);
    bit [511:0] d;
    for (int q = 0; q < 4; q++) d[128*q +: 128] = {line, 2'(q), ~line, 2'(q), 40'hF1_11F0_0000};
    return d;
  endfunction

  task automatic take_link();
    if (link_req_valid === 1'b1 && link_req_ready) begin
      bit [41:0] line;
      int t;
      line = link_req_line;
      t = int'(link_req_tag);
      if (link_req_opcode == REQ_RDOWN && t < 64) begin
        own_line[t] = line;
        fill_done[t] = 0;
        engine_has[line] = 1;
        fills.push_back('{tag: 7'(t), line: line, due: cyc + $urandom_range(1, 10)});
        responses.push_back('{opcode: RSP_GO, tag: 7'(t), due: cyc + $urandom_range(6, 30), bad: 0});
      end else if (link_req_opcode == REQ_DIRTY_EVICT && t >= 64) begin
        push_line[t - 64] = line;
        pulled[t - 64] = 0;
        evict_at[line] = cyc;
        responses.push_back('{opcode: RSP_GO_WRITE_PULL, tag: 7'(t), due: cyc + $urandom_range(4, 30), bad: 0});
      end else begin
        fail($sformatf("link request with opcode %0d and tag %0d", link_req_opcode, t));
      end
    end

    if (rsp_offer && link_rsp_ready === 1'b1) begin
      rsp_offer = 0;
      responses_taken++;
      last_response_at = cyc;
      if (rsp_item.bad) bad_response_at = cyc;
      else if (rsp_item.opcode == RSP_GO_WRITE_PULL) pulled[rsp_item.tag - 64] = 1;
    end

    if (fill_offer && link_rdata_ready === 1'b1) begin
      fill_offer = 0;
      fill_done[fill_item.tag] = 1;
    end

    if (link_wdata_valid === 1'b1 && link_wdata_ready) begin
      int t;
      t = int'(link_wdata_tag);
      last_wdata_at = cyc;
      if (link_wdata_snoop === 1'b1) begin
        if (!snoop_answered[t] && snoop_data_seen[t]) fail($sformatf("second snoop data for id %0d", t));
        snoop_data_seen[t] = 1;
        memory[snoop_line_of[t]] = link_wdata;
        engine_has.delete(snoop_line_of[t]);
      end else if (t < 64 || !pulled[t - 64]) begin
        fail($sformatf("write data with tag %0d that no GO_WritePull asked for", t));
      end else begin
        pulled[t - 64] = 0;
        if (link_wdata_bogus !== 1'b1) begin
          memory[push_line[t - 64]] = link_wdata;
          engine_has.delete(push_line[t - 64]);
        end
      end
    end

    if (snp_offer && snp_req_ready === 1'b1) snp_offer = 0;

    if (snp_rsp_valid === 1'b1 && snp_rsp_ready) begin
      snoop_answered[snp_rsp_id] = 1;
      snoop_answer[snp_rsp_id] = snp_rsp_opcode;
    end
  endtask

  task automatic host_step();
    if (!rsp_offer) begin
      foreach (responses[i]) begin
        bit ok;
        if (responses[i].bad) ok = 1;
        else if (cyc < responses[i].due) ok = 0;
        else if (responses[i].opcode == RSP_GO)
          ok = fill_done[responses[i].tag] && !held_go.exists(own_line[responses[i].tag]);
        else ok = !hold_pulls;
        if (ok) begin
          rsp_item = responses[i];
          responses.delete(i);
          rsp_offer = 1;
          break;
        end
      end
    end
    if (!fill_offer) begin
      foreach (fills[i]) begin
        if (cyc >= fills[i].due && !held_go.exists(fills[i].line)) begin
          fill_item = fills[i];
          fills.delete(i);
          fill_payload = memory.exists(fill_item.line) ? memory[fill_item.line] : fill_of(fill_item.line);
          fill_offer = 1;
          break;
        end
      end
    end
    if (!snp_offer && snoops.size() > 0) begin
      snp_item = snoops.pop_front();
      snp_offer = 1;
    end
  endtask

  function automatic bit host_quiet();
    return responses.size() == 0 && fills.size() == 0 && snoops.size() == 0 && !rsp_offer && !fill_offer &&
           !snp_offer && link_req_valid !== 1'b1 && link_wdata_valid !== 1'b1 && snp_rsp_valid !== 1'b1;
  endfunction

  task automatic host_clear();
    responses.delete();
    fills.delete();
    snoops.delete();
    held_go.delete();
    engine_has.delete();
    hold_pulls = 0;
    rsp_offer = 0;
    fill_offer = 0;
    snp_offer = 0;
    foreach (pulled[i]) pulled[i] = 0;
  endtask

  // ===================================================================
  // CORE CLOCK
  // ===================================================================

  always @(posedge clk) begin
    cyc = cyc + 1;
    if (rst_n === 1'b1) begin
      take_records();
      take_link();
      host_step();
      port_step();
    end
    if (errors >= 40) end_run();
  end

  always @(negedge clk) begin
    eng_valid = offer;
    for (int p = 0; p < 8; p++) begin
      if (offer[p]) begin
        eng_addr[48*p +: 48] = offered[p].addr;
        eng_record[128*p +: 128] = offered[p].data;
      end
    end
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

  int ring_takes = 0;
  longint ring_taken_at = 0;   // core cycle at the ring edge that took the latest request
  longint ring_answered_at = 0;

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [1:0] status,
                             output bit [31:0] value);
    int n;
    @(negedge ring_clk);
    ring_in = {NODE, 1'b0, write, 2'b00, address, data};
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    while (ring_in_ready !== 1'b1) @(posedge ring_clk);
    ring_taken_at = cyc;
    ring_takes++;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    while (!(ring_out_valid === 1'b1 && ring_out[43] && ring_out[47:44] == NODE) && n < 200) begin
      @(posedge ring_clk);
      n++;
    end
    if (n >= 200) begin
      fail($sformatf("ring request to register %h not answered", address));
      status = 2'd3;
      value = '0;
      return;
    end
    ring_answered_at = cyc;
    status = ring_out[41:40];
    value = ring_out[31:0];
  endtask

  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    bit [1:0] status;
    int tries;
    do begin
      ring_access(write, address, data, status, value);
      tries++;
    end while (status == RING_NOT_READY && tries < 20);
    if (status != RING_OK)
      fail($sformatf("%s of register %h answered with status %0d", write ? "write" : "read", address, status));
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  task automatic check_reg(bit [7:0] address, bit [31:0] expect_value, bit [31:0] mask, string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expect_value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expect_value,
                     mask));
  endtask

  // ===================================================================
  // SEQUENCING
  // ===================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until(longint c);
    while (cyc < c) @(negedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    offer = '0;
    stream = '0;
    foreach (port_queue[p]) port_queue[p].delete();
    host_clear();
    ports_shut = 0;
    aligned_total = 0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(120);
    for (int n = 0; n < 100 && eng_ready !== 8'hFF; n++) @(negedge clk);
    if (eng_ready !== 8'hFF) fail($sformatf("eng_ready %b after the core reset and tag clear", eng_ready));
  endtask

  task automatic power_up();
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
    wait_cycles(120);
    for (int n = 0; n < 100 && eng_ready !== 8'hFF; n++) @(negedge clk);
    if (eng_ready !== 8'hFF) fail($sformatf("eng_ready %b after power-up", eng_ready));
    check_reg(REG_CTRL, 32'h1, 32'h7, "after power-up");
  endtask

  task automatic watch_stop();
    stop_watch_from = cyc + 1;
    stop_at = -1;
  endtask

  // Holds every eng_ready low from now on, after checking that they have been low since the stop.
  task automatic shut_ports(string reason);
    if (stop_at < 0 || low_since != stop_at)
      fail($sformatf("%s: eng_ready not low without a break since the stop (stop %0d, low since %0d)", reason,
                     stop_at, low_since));
    shut_reason = reason;
    ports_shut = 1;
  endtask

  function automatic bit ports_idle();
    foreach (port_queue[p]) if (port_queue[p].size() != 0) return 0;
    return offer == 0;
  endfunction

  task automatic stop_streams(string what);
    stream = '0;
    for (int n = 0; n < 400 && !ports_idle(); n++) @(negedge clk);
    if (!ports_idle()) fail($sformatf("%s: records still offered on ports %b", what, offer));
  endtask

  task automatic drain(string what);
    int quiet;
    for (int n = 0; n < 4000 && quiet < 16; n++) begin
      @(negedge clk);
      quiet = host_quiet() ? quiet + 1 : 0;
    end
    if (quiet < 16)
      fail($sformatf("%s: link not quiet (%0d responses, %0d fills waiting)", what, responses.size(), fills.size()));
  endtask

  task automatic snoop_line(bit [41:0] line, output bit [1:0] answer);
    int id;
    int n;
    id = next_snoop_id;
    next_snoop_id = (next_snoop_id + 1) % 128;
    snoop_line_of[id] = line;
    snoop_answered[id] = 0;
    snoop_data_seen[id] = 0;
    snoops.push_back('{line: line, id: 7'(id)});
    while (!(snoop_answered[id] && (snoop_answer[id] != SNP_RSP_FWD_M || snoop_data_seen[id])) && n < 200) begin
      @(negedge clk);
      n++;
    end
    answer = snoop_answer[id];
    if (!snoop_answered[id]) fail($sformatf("snoop %0d of line %h not answered", id, line));
    else if (answer == SNP_RSP_FWD_M && !snoop_data_seen[id]) fail($sformatf("snoop %0d: no data", id));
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
        if (bad++ < 4) fail($sformatf("%s: line %h still with the engine", what, line));
      end else if (!memory.exists(line)) begin
        if (bad++ < 4) fail($sformatf("%s: line %h of an accepted record never came home", what, line));
      end else if (memory[line][128*q +: 128] != expected[k]) begin
        if (bad++ < 4) fail($sformatf("%s: line %h quarter %0d lacks its record", what, line, q));
      end
    end
  endtask

  task automatic flush_home(bit [31:0] ctrl, string what);
    bit [31:0] value;
    reg_write(REG_CTRL, ctrl | 32'h2);
    value = 32'h2;
    for (int n = 0; n < 60 && value[1]; n++) reg_read(REG_CTRL, value);
    if (value[1]) fail($sformatf("%s: flush did not end", what));
    drain(what);
    check_home(what);
    check_reg(REG_RECORDS, 32'(aligned_total), 32'hFFFF_FFFF, {what, ": RECORDS"});
  endtask

  task automatic check_error(bit [1:0] cause, int port, bit [47:0] addr, bit [6:0] tag, string what);
    check_reg(REG_STATUS, 32'h4, 32'h4, {what, ": STATUS error bit"});
    if (cause == 2'd1) begin
      check_reg(REG_ERR_INFO, {1'b1, 1'b0, 2'd1, 1'b0, 3'(port), 8'h00, addr[47:32]}, 32'hB700_FFFF, what);
      check_reg(REG_ERR_ADDR, addr[31:0], 32'hFFFF_FFFF, what);
    end else begin
      check_reg(REG_ERR_INFO, {1'b1, 1'b0, 2'd2, 28'h0}, 32'hB000_0000, what);
      check_reg(REG_ERR_ADDR, {25'h0, tag}, 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic clear_error(string what);
    reg_write(REG_ERR_INFO, 32'h8000_0000);
    check_reg(REG_ERR_INFO, 32'h0, 32'h8000_0000, {what, ": ERR_INFO valid after clearing"});
    check_reg(REG_STATUS, 32'h0, 32'h4, {what, ": STATUS error bit after clearing"});
  endtask

  // Records on every streaming port move again after the write that resumes the ports.
  task automatic check_flowing(bit [7:0] ports, longint after, string what);
    wait_until(after + 100);
    for (int p = 0; p < 8; p++)
      if (ports[p] && port_last_accept[p] <= after)
        fail($sformatf("%s: port %0d accepted nothing after cycle %0d", what, p, after));
  endtask

  // Error with bit 2 set: the stop cycle against the misaligned record's transfer.
  task automatic wait_halt(longint from, int slack, string what, output longint halt);
    wait_until(from + 3 + slack + 4);
    halt = stop_at;
    if (stop_at < 0)
      fail($sformatf("%s: eng_ready not all low within %0d cycles of the error at cycle %0d", what, 3 + slack, from));
    else if (stop_at < from + 3 || stop_at > from + 3 + slack)
      fail($sformatf("%s: every eng_ready low from cycle %0d, %0d cycles after the error (allowed 3 to %0d)",
                     what, stop_at, stop_at - from, 3 + slack));
  endtask

  // ===================================================================
  // CASES
  // ===================================================================

  task automatic case_reset_value();
    check_reg(REG_CTRL, 32'h1, 32'h7, "CTRL after reset");
    check_reg(REG_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO after reset");
    reg_write(REG_CTRL, 32'h5);
    check_reg(REG_CTRL, 32'h5, 32'h7, "CTRL written 0x5");
    reg_write(REG_CTRL, 32'h4);
    check_reg(REG_CTRL, 32'h4, 32'h7, "CTRL written 0x4");
    if (eng_ready !== 8'h00) fail($sformatf("CTRL written 0x4: eng_ready %b with enable low", eng_ready));
    reg_write(REG_CTRL, 32'h1);
    check_reg(REG_CTRL, 32'h1, 32'h7, "CTRL written 0x1");
    reg_write(REG_CTRL, 32'h5);
    check_reg(REG_CTRL, 32'h5, 32'h7, "CTRL written 0x5 again");
    core_reset();
    check_reg(REG_CTRL, 32'h1, 32'h7, "CTRL after a core reset with bit 2 set");
  endtask

  task automatic case_halt();
    bit [47:0] addr;
    longint halt;
    longint resume;
    longint taken_before;
    bit [1:0] answer;
    bit [41:0] line;
    reg_write(REG_CTRL, 32'h5);
    stream = 8'h0F;
    wait_cycles(300);

    // misaligned record on an idle port
    addr = {fresh_line(), 2'd2, 4'h4};
    queue_record(5, addr);
    error_record_at = -1;
    watch_stop();
    taken_before = responses_taken;
    while (error_record_at < 0) @(negedge clk);
    wait_halt(error_record_at, CAPTURE_BUSY_MAX, "halt", halt);
    shut_ports("after the halt");
    stream = 8'hFF;
    $display("halt: error record at cycle %0d, ports stopped at %0d, %0d records taken in between", error_record_at,
             halt, accepted_total - accepted_at_error);
    if (accepted_total == accepted_at_error) fail("halt: no record was taken between the error and the stop");

    // registers, and the skid buffers' records merged
    check_reg(REG_CTRL, 32'h4, 32'h7, "CTRL after the halt");
    check_error(2'd1, 5, addr, 0, "halt");
    drain("halt");
    if (last_response_at <= halt || responses_taken == taken_before)
      fail("halt: no link response was taken after the ports stopped");
    check_reg(REG_RECORDS, 32'(aligned_total), 32'hFFFF_FFFF, "RECORDS after the halt");

    // snoops served: each port's last line, and a line never seen
    for (int p = 0; p < 4; p++) begin
      bit [1:0] expect_answer;
      line = port_last_addr[p][47:6];
      expect_answer = engine_has.exists(line) ? SNP_RSP_FWD_M : SNP_RSP_HIT_I;
      snoop_line(line, answer);
      if (answer != expect_answer)
        fail($sformatf("halt: snoop of line %h answered %0d, expected %0d", line, answer, expect_answer));
    end
    snoop_line(fresh_line(), answer);
    if (answer != SNP_RSP_HIT_I) fail($sformatf("halt: snoop of an unknown line answered %0d", answer));
    check_home("snoops after the halt");
    wait_cycles(50);

    // enable written before the error is cleared stays low
    reg_write(REG_CTRL, 32'h5);
    check_reg(REG_CTRL, 32'h4, 32'h7, "CTRL written 0x5 with the error held");
    wait_cycles(50);
    clear_error("halt");
    check_reg(REG_CTRL, 32'h4, 32'h7, "CTRL after clearing the error");
    wait_cycles(50);

    // resume
    ports_shut = 0;
    reg_write(REG_CTRL, 32'h5);
    resume = ring_answered_at;
    check_reg(REG_CTRL, 32'h5, 32'h7, "CTRL after resuming");
    check_flowing(8'hFF, resume, "resume after the halt");
    stop_streams("resume after the halt");
    flush_home(32'h5, "halt");
  endtask

  task automatic case_no_halt();
    bit [47:0] addr;
    reg_write(REG_CTRL, 32'h1);
    stream = 8'h0F;
    wait_cycles(200);

    // bit 2 clear: the error is only recorded
    addr = 48'hA5C3_0001_2348;
    queue_record(6, addr);
    error_record_at = -1;
    watch_stop();
    while (error_record_at < 0) @(negedge clk);
    check_flowing(8'h0F, error_record_at + 20, "error with bit 2 clear");
    if (stop_at >= 0) fail($sformatf("error with bit 2 clear: every eng_ready low in cycle %0d", stop_at));
    check_reg(REG_CTRL, 32'h1, 32'h7, "CTRL after an error with bit 2 clear");
    check_error(2'd1, 6, addr, 0, "error with bit 2 clear");

    // bit 2 set while the error is held
    watch_stop();
    reg_write(REG_CTRL, 32'h5);
    wait_until(ring_answered_at + 8);
    if (stop_at < 0 || stop_at > ring_answered_at + 3)
      fail($sformatf("bit 2 set with an error held: ports stopped at %0d, write answered at %0d", stop_at,
                     ring_answered_at));
    shut_ports("after bit 2 was set with an error held");
    check_reg(REG_CTRL, 32'h4, 32'h7, "CTRL after setting bit 2 with an error held");
    drain("bit 2 set with an error held");
    check_reg(REG_RECORDS, 32'(aligned_total), 32'hFFFF_FFFF, "RECORDS after bit 2 set with an error held");

    // resume with bit 2 clear
    clear_error("bit 2 set with an error held");
    ports_shut = 0;
    reg_write(REG_CTRL, 32'h1);
    check_flowing(8'h0F, ring_answered_at, "resume with bit 2 clear");
    stop_streams("resume with bit 2 clear");
    flush_home(32'h1, "no halt");
  endtask

  task automatic case_flush();
    bit [41:0] owned[6];
    bit [41:0] pending;
    longint flush_answered;
    longint halt;
    longint done_by;
    reg_write(REG_CTRL, 32'h5);

    // owned lines, one pending line, a few lines from two more ports
    foreach (owned[i]) begin
      owned[i] = fresh_line();
      queue_record(0, {owned[i], 2'd0, 4'h0});
      queue_record(0, {owned[i], 2'd1, 4'h0});
    end
    pending = fresh_line();
    held_go[pending] = 1;
    queue_record(1, {pending, 2'd3, 4'h0});
    for (int p = 2; p < 4; p++)
      for (int i = 0; i < 2; i++) begin
        bit [41:0] line;
        line = fresh_line();
        for (int q = 0; q < 3; q++) queue_record(p, {line, 2'(q), 4'h0});
      end
    wait_cycles(150);
    if (!engine_has.exists(pending)) fail("flush: no RdOwn for the pending line");

    // flush with every GO_WritePull held, records offered meanwhile
    hold_pulls = 1;
    reg_write(REG_CTRL, 32'h7);
    flush_answered = ring_answered_at;
    shut_reason = "while the flush runs";
    ports_shut = 1;
    stream = 8'hF0;
    wait_cycles(100);
    check_reg(REG_CTRL, 32'h7, 32'h7, "CTRL while the flush waits for its pulls");

    // unexpected response: GO for a tag that no RdOwn can have
    responses.push_back('{opcode: RSP_GO, tag: 7'd60, due: 0, bad: 1});
    bad_response_at = -1;
    while (bad_response_at < 0) @(negedge clk);
    wait_until(bad_response_at + 3 + CAPTURE_IDLE_MAX);
    shut_reason = "after a capture during the flush";
    check_reg(REG_CTRL, 32'h6, 32'h7, "CTRL after a capture during the flush");
    check_error(2'd2, 0, 0, 7'd60, "capture during the flush");

    // the flush goes on: the pending line's GO, then the pulls
    held_go.delete(pending);
    for (int n = 0; n < 300 && !evict_at.exists(pending); n++) @(negedge clk);
    if (!evict_at.exists(pending)) fail("flush: pending line not pushed after its GO");
    foreach (owned[i]) begin
      if (!evict_at.exists(owned[i])) fail($sformatf("flush: owned line %h not pushed", owned[i]));
      else if (evict_at[owned[i]] > flush_answered + 512 + 32)
        fail($sformatf("flush: owned line %h pushed at %0d, write answered at %0d", owned[i], evict_at[owned[i]],
                       flush_answered));
    end
    check_reg(REG_CTRL, 32'h6, 32'h7, "CTRL while pushes wait for their pulls");
    hold_pulls = 0;
    drain("flush");

    // end of the flush, and no record accepted after it
    done_by = last_wdata_at > flush_answered + 544 ? last_wdata_at : flush_answered + 544;
    wait_until(done_by + 33);
    check_reg(REG_CTRL, 32'h4, 32'h7, "CTRL after the flush with a capture");
    check_home("flush with a capture");
    wait_cycles(100);
    clear_error("flush");
    wait_cycles(100);
    ports_shut = 0;
    reg_write(REG_CTRL, 32'h5);
    check_flowing(8'hF0, ring_answered_at, "resume after the flush");
    stop_streams("resume after the flush");

    // halt again on a GO_WritePull with an ownership tag
    stream = 8'h01;
    wait_cycles(40);
    responses.push_back('{opcode: RSP_GO_WRITE_PULL, tag: 7'd3, due: 0, bad: 1});
    bad_response_at = -1;
    watch_stop();
    while (bad_response_at < 0) @(negedge clk);
    wait_halt(bad_response_at, CAPTURE_IDLE_MAX, "GO_WritePull with an ownership tag", halt);
    shut_ports("after a GO_WritePull with an ownership tag");
    check_reg(REG_CTRL, 32'h4, 32'h7, "CTRL after a GO_WritePull with an ownership tag");
    check_error(2'd2, 0, 0, 7'd3, "GO_WritePull with an ownership tag");
    drain("GO_WritePull with an ownership tag");
    clear_error("GO_WritePull with an ownership tag");
    ports_shut = 0;
    reg_write(REG_CTRL, 32'h1);
    check_flowing(8'h01, ring_answered_at, "resume after a GO_WritePull with an ownership tag");
    stop_streams("GO_WritePull with an ownership tag");
    flush_home(32'h1, "flush");
  endtask

  // Delays measured through the ports: core cycles from the ring edge that takes a CTRL write to the
  // cycle of the write, and from a misaligned record's transfer to its capture.
  int write_delay = -1;
  int capture_delay = -1;

  task automatic calibrate();
    bit [47:0] addr;
    for (int i = 0; i < 2; i++) begin
      int d;
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(8);
      watch_stop();
      reg_write(REG_CTRL, 32'h0);
      wait_cycles(8);
      if (stop_at < 0) begin
        fail("calibration: enable written low did not stop the ports");
        return;
      end
      d = int'(stop_at - 2 - ring_taken_at);
      if (i == 0) write_delay = d;
      else if (d != write_delay) fail($sformatf("calibration: write delay %0d, then %0d", write_delay, d));
    end
    reg_write(REG_CTRL, 32'h5);
    wait_cycles(8);
    addr = {fresh_line(), 2'd1, 4'h4};
    queue_record(2, addr);
    error_record_at = -1;
    watch_stop();
    while (error_record_at < 0) @(negedge clk);
    wait_until(error_record_at + CAPTURE_IDLE_MAX + 8);
    if (stop_at < 0) begin
      fail("calibration: misaligned record with bit 2 set did not stop the ports");
      return;
    end
    capture_delay = int'(stop_at - 3 - error_record_at);
    if (capture_delay < 0 || capture_delay > CAPTURE_IDLE_MAX)
      fail($sformatf("calibration: ports stopped %0d cycles after the error record", stop_at - error_record_at));
    check_error(2'd1, 2, addr, 0, "calibration");
    $display("calibration: CTRL write applied %0d cycles after the ring takes it, capture %0d cycles after the transfer",
             write_delay, capture_delay);
  endtask

  // A CTRL write applied in cycle W and an error captured in cycle C = W - offset.
  task automatic sweep_point(int kind, int offset);
    bit [31:0] prior;
    bit [31:0] value;
    bit [31:0] ctrl;
    bit [47:0] addr;
    longint w;
    longint c;
    longint planned;
    longint last;
    int takes;
    string what;
    prior = (kind == 0) ? 32'h1 : 32'h5;
    value = (kind == 2) ? 32'h1 : 32'h5;
    what = $sformatf("CTRL %0h to %0h applied %0d cycles after the capture", prior, value, offset);
    ports_shut = 0;
    reg_write(REG_ERR_INFO, 32'h8000_0000);
    reg_write(REG_CTRL, prior);
    wait_cycles(8);
    if (eng_ready !== 8'hFF) fail($sformatf("%s: eng_ready %b before the write", what, eng_ready));
    addr = {fresh_line(), 2'd1, 4'h4};
    takes = ring_takes;
    error_record_at = -1;
    watch_stop();
    planned = 0;
    w = 0;
    c = 0;
    fork
      reg_write(REG_CTRL, value);
      begin
        wait (ring_takes > takes);
        w = ring_taken_at + write_delay;
        c = w - offset;
        planned = c - capture_delay;
        if (planned < cyc + 2) fail($sformatf("%s: the record cannot be placed in cycle %0d", what, planned));
        queue_record(2, addr, planned);
      end
    join
    last = (w > c ? w : c) + 12;
    wait_until(last);
    if (error_record_at != planned) begin
      fail($sformatf("%s: error record taken in cycle %0d, planned for %0d", what, error_record_at, planned));
      return;
    end
    reg_read(REG_CTRL, ctrl);
    if (kind == 0) begin
      if (stop_at != (w > c ? w : c) + 3 || ctrl[2:0] != 3'h4)
        fail($sformatf("%s: ports stopped at %0d (expected %0d), CTRL %h (expected 4)", what, stop_at,
                       (w > c ? w : c) + 3, ctrl));
    end else if (kind == 1) begin
      if (stop_at != c + 3 || ctrl[2:0] != 3'h4)
        fail($sformatf("%s: ports stopped at %0d (expected %0d), CTRL %h (expected 4)", what, stop_at, c + 3, ctrl));
    end else begin
      bit halted;
      halted = stop_at >= 0;
      if (halted && (stop_at != c + 3 || ctrl[2:0] != 3'h0))
        fail($sformatf("%s: ports stopped at %0d (expected %0d), CTRL %h (expected 0)", what, stop_at, c + 3, ctrl));
      if (!halted && ctrl[2:0] != 3'h1)
        fail($sformatf("%s: ports not stopped, CTRL %h (expected 1)", what, ctrl));
      if (offset < 0 && halted) fail($sformatf("%s: bit 2 was clear before the capture, yet the ports stopped", what));
      if (offset > 0 && !halted) fail($sformatf("%s: the write cleared enable's stop", what));
    end
    if (stop_at >= 0)
      $display("sweep: %s: ports stopped %0d cycles after the capture, CTRL %h", what, stop_at - c, ctrl[2:0]);
    else
      $display("sweep: %s: ports not stopped, CTRL %h", what, ctrl[2:0]);
    if (stop_at >= 0) shut_ports(what);
    wait_cycles(20);
  endtask

  task automatic case_sweep();
    calibrate();
    if (write_delay < 0 || capture_delay < 0) return;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -6; offset <= 6; offset++) sweep_point(kind, offset);
    ports_shut = 0;
    reg_write(REG_ERR_INFO, 32'h8000_0000);
    reg_write(REG_CTRL, 32'h5);
    stream = 8'h81;
    wait_cycles(100);
    check_flowing(8'h81, ring_answered_at, "after the sweep");
    stop_streams("after the sweep");
    flush_home(32'h5, "sweep");
  endtask

  // ===================================================================
  // START
  // ===================================================================

  task automatic end_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    int ratio;
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "halt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    foreach (port_last_accept[p]) port_last_accept[p] = -1;
    foreach (pulled[t]) pulled[t] = 0;
    foreach (fill_done[t]) fill_done[t] = 0;
    foreach (snoop_answered[i]) snoop_answered[i] = 1;
    // The ring period is a whole number of core periods, so that the crossing delay stays the same.
    ratio = int'(10.0 / period_ns);
    if (ratio < 2) ratio = 2;
    ring_period_ns = ratio * period_ns;
    watchdog_ns = 60000.0 * period_ns + 4000.0 * ring_period_ns;
    $display("RUN test %s seed %0d period %0.4f ns ring period %0.4f ns", test_name, seed, period_ns, ring_period_ns);
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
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
      "halt": begin
        case_reset_value();
        case_halt();
        core_reset();
        case_no_halt();
      end
      "flush": case_flush();
      "sweep": case_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
