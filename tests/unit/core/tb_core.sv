`timescale 1ns/1ps
module tb_core;

  parameter N = 32;
  parameter LINES_PER_PORT = 160;
  parameter SNOOPS = 1;                 // 0: throughput run without snoops
  parameter PULL_LEAD = 7;              // write pull this many cycles before the round trip ends
  parameter READY_RANDOM = 0;
  parameter HOST_EARLY = 0;             // answer this many cycles ahead of the bound
  parameter FLUSH = 0;                  // leave partial lines, then flush them over the ring
  parameter SNOOP_MASK = 63;            // a snoop starts in one cycle of SNOOP_MASK + 1

  localparam LAT = 4 * N - 8;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [7:0]   eng_valid = 8'd0;
  wire [7:0]   eng_ready;
  reg  [383:0] eng_addr = 384'd0;
  reg  [1023:0] eng_record = 1024'd0;
  wire         link_req_valid;
  reg          link_req_ready = 1'b1;
  wire [1:0]   link_req_opcode;
  wire [41:0]  link_req_line;
  wire [6:0]   link_req_tag;
  reg          link_rsp_valid = 1'b0;
  wire         link_rsp_ready;
  reg  [1:0]   link_rsp_opcode = 2'd0;
  reg  [6:0]   link_rsp_tag = 7'd0;
  reg          link_rdata_valid = 1'b0;
  wire         link_rdata_ready;
  reg  [511:0] link_rdata = 512'd0;
  reg  [6:0]   link_rdata_tag = 7'd0;
  wire         link_wdata_valid;
  reg          link_wdata_ready = 1'b1;
  wire [511:0] link_wdata;
  wire [6:0]   link_wdata_tag;
  wire         link_wdata_snoop;
  wire         link_wdata_bogus;
  reg          snp_req_valid = 1'b0;
  wire         snp_req_ready;
  reg  [41:0]  snp_req_line = 42'd0;
  reg  [6:0]   snp_req_id = 7'd0;
  wire         snp_rsp_valid;
  reg          snp_rsp_ready = 1'b1;
  wire [1:0]   snp_rsp_opcode;
  wire [6:0]   snp_rsp_id;
  wire         ring_in_ready;
  reg          ring_in_valid = 1'b0;
  reg  [47:0]  ring_in = 48'd0;
  wire         ring_out_valid;
  wire [47:0]  ring_out;
  wire [7:0]   scan_out;

  nectarine_cwb #(.TRACKER_ENTRIES (N)) dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .eng_valid (eng_valid), .eng_ready (eng_ready), .eng_addr (eng_addr), .eng_record (eng_record),
    .link_req_valid (link_req_valid), .link_req_ready (link_req_ready),
    .link_req_opcode (link_req_opcode), .link_req_line (link_req_line), .link_req_tag (link_req_tag),
    .link_rsp_valid (link_rsp_valid), .link_rsp_ready (link_rsp_ready),
    .link_rsp_opcode (link_rsp_opcode), .link_rsp_tag (link_rsp_tag),
    .link_rdata_valid (link_rdata_valid), .link_rdata_ready (link_rdata_ready),
    .link_rdata (link_rdata), .link_rdata_tag (link_rdata_tag),
    .link_wdata_valid (link_wdata_valid), .link_wdata_ready (link_wdata_ready),
    .link_wdata (link_wdata), .link_wdata_tag (link_wdata_tag),
    .link_wdata_snoop (link_wdata_snoop), .link_wdata_bogus (link_wdata_bogus),
    .snp_req_valid (snp_req_valid), .snp_req_ready (snp_req_ready), .snp_req_opcode (2'd1),
    .snp_req_line (snp_req_line), .snp_req_id (snp_req_id),
    .snp_rsp_valid (snp_rsp_valid), .snp_rsp_ready (snp_rsp_ready),
    .snp_rsp_opcode (snp_rsp_opcode), .snp_rsp_id (snp_rsp_id),
    .ring_in_valid (ring_in_valid), .ring_in_ready (ring_in_ready), .ring_in (ring_in),
    .ring_out_valid (ring_out_valid), .ring_out_ready (1'b1), .ring_out (ring_out),
    .ring_node_id (4'd3)
  );

  integer cycle = 0;
  integer errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // RECORD STREAMS
  // Port p writes lines base_p + 64 k in order, four records a line, queues 1 MiB apart.
  integer next_record [0:7];
  integer accepted = 0;
  integer window_records = 0;
  integer window_start = 0;
  integer window_end = 0;
  bit     started = 0;
  bit [511:0] expected_line [longint];
  bit [511:0] expected_update;
  longint     expected_key;

  function automatic [47:0] record_address(input integer port, input integer k);
    record_address = (48'(port) << 20) + 48'(k) * 48'd16;
  endfunction

  function automatic [127:0] record_value(input integer port, input integer k);
    record_value = {32'hC0DE0000 | 32'(port), 32'(k), 32'(k * 7 + port), 32'(cycle)};
  endfunction

  integer p;
  always @(posedge clk) begin
    if (started) begin
      for (p = 0; p < 8; p = p + 1) begin
        if (eng_valid[p] & eng_ready[p]) begin
          expected_key = longint'(eng_addr[48*p +: 48] >> 6);
          expected_update = expected_line.exists(expected_key) ? expected_line[expected_key] : 512'd0;
          expected_update[128*eng_addr[48*p+4 +: 2] +: 128] = eng_record[128*p +: 128];
          expected_line[expected_key] = expected_update;
          accepted = accepted + 1;
          if (cycle >= window_start && cycle < window_end) window_records = window_records + 1;
          next_record[p] = next_record[p] + 1;
        end
        if (next_record[p] < 4 * LINES_PER_PORT - (FLUSH ? 1 + p % 3 : 0)) begin
          if (!(eng_valid[p] & !eng_ready[p])) begin
            eng_valid[p] <= 1'b1;
            eng_addr[48*p +: 48] <= record_address(p, next_record[p]);
            eng_record[128*p +: 128] <= record_value(p, next_record[p]);
          end
        end else begin
          eng_valid[p] <= 1'b0;
        end
      end
    end
  end

  // HOST
  typedef struct {
    int    due;
    bit [1:0] opcode;
    bit [6:0] tag;
  } response_t;

  bit [511:0]  memory [longint];
  longint      own_line [0:63];
  int          own_req_time [0:63];
  bit          own_busy [0:63];
  longint      push_line [0:63];
  bit          push_busy [0:63];
  bit          push_pulled [0:63];
  bit          granting [longint];      // data sent, GO not yet transferred
  bit          snooped_out [longint];
  int          rdata_due [$];
  bit [6:0]    rdata_tags [$];
  response_t   responses [$];
  integer      max_own_trip = 0;
  integer      max_push_trip = 0;
  integer      push_req_time [0:63];

  function automatic bit [511:0] read_memory(input longint line);
    if (memory.exists(line)) return memory[line];
    return 512'd0;
  endfunction

  integer i;
  always @(posedge clk) begin
    if (started) begin
      // request channel
      if (link_req_valid & link_req_ready) begin
        if (link_req_opcode == 2'd1) begin
          if (link_req_tag[6] || own_busy[link_req_tag[5:0]]) fail("RdOwn tag");
          own_busy[link_req_tag[5:0]] = 1'b1;
          own_line[link_req_tag[5:0]] = longint'(link_req_line);
          own_req_time[link_req_tag[5:0]] = cycle;
          rdata_due.push_back(cycle + LAT - HOST_EARLY - 3);
          rdata_tags.push_back(link_req_tag);
        end else if (link_req_opcode == 2'd2) begin
          if (!link_req_tag[6] || push_busy[link_req_tag[5:0]]) fail("DirtyEvict tag");
          push_busy[link_req_tag[5:0]] = 1'b1;
          push_pulled[link_req_tag[5:0]] = 1'b0;
          push_line[link_req_tag[5:0]] = longint'(link_req_line);
          push_req_time[link_req_tag[5:0]] = cycle;
          responses.push_back('{cycle + LAT - HOST_EARLY - PULL_LEAD, 2'd2, link_req_tag});
        end else begin
          fail("request opcode");
        end
      end

      // read data channel, then the GO a cycle after the transfer at the earliest
      if (link_rdata_valid & link_rdata_ready) begin
        responses.push_back('{own_req_time[link_rdata_tag[5:0]] + LAT - HOST_EARLY > cycle + 1 ?
                              own_req_time[link_rdata_tag[5:0]] + LAT - HOST_EARLY : cycle + 1, 2'd1, link_rdata_tag});
        link_rdata_valid <= 1'b0;
        void'(rdata_due.pop_front());
        void'(rdata_tags.pop_front());
      end
      if ((!link_rdata_valid || link_rdata_ready) && rdata_due.size() > 0 && rdata_due[0] <= cycle
          && !(link_rdata_valid & link_rdata_ready)) begin
        if (!snooped_out.exists(own_line[rdata_tags[0][5:0]])) begin
          granting[own_line[rdata_tags[0][5:0]]] = 1'b1;
          link_rdata_valid <= 1'b1;
          link_rdata_tag <= rdata_tags[0];
          link_rdata <= read_memory(own_line[rdata_tags[0][5:0]]);
        end
      end

      // response channel, earliest due first
      if (link_rsp_valid & link_rsp_ready) begin
        if (link_rsp_opcode == 2'd1) begin
          granting.delete(own_line[link_rsp_tag[5:0]]);
          own_busy[link_rsp_tag[5:0]] = 1'b0;
          if (cycle - own_req_time[link_rsp_tag[5:0]] > max_own_trip)
            max_own_trip = cycle - own_req_time[link_rsp_tag[5:0]];
        end else begin
          push_pulled[link_rsp_tag[5:0]] = 1'b1;
        end
        link_rsp_valid <= 1'b0;
      end
      if (!link_rsp_valid || link_rsp_ready) begin
        int best;
        best = -1;
        for (i = 0; i < responses.size(); i = i + 1) begin
          if (responses[i].due <= cycle && (best < 0 || responses[i].due < responses[best].due)) best = i;
        end
        if (best >= 0) begin
          link_rsp_valid <= 1'b1;
          link_rsp_opcode <= responses[best].opcode;
          link_rsp_tag <= responses[best].tag;
          responses.delete(best);
        end
      end

      // write data channel
      if (link_wdata_valid & link_wdata_ready) begin
        if (link_wdata_snoop) begin
          snoop_data_in(link_wdata_tag, link_wdata);
        end else begin
          if (!push_busy[link_wdata_tag[5:0]] || !push_pulled[link_wdata_tag[5:0]]) fail("write data without a pull");
          if (!link_wdata_bogus) memory[push_line[link_wdata_tag[5:0]]] = link_wdata;
          if (cycle + 1 - push_req_time[link_wdata_tag[5:0]] > max_push_trip)
            max_push_trip = cycle + 1 - push_req_time[link_wdata_tag[5:0]];
          push_busy[link_wdata_tag[5:0]] = 1'b0;
        end
      end
      if (READY_RANDOM) begin
        link_req_ready <= $urandom;
        link_wdata_ready <= $urandom;
        snp_rsp_ready <= $urandom;
      end
    end
  end

  // SNOOPS
  // One snoop at a time, to a line that one port wrote recently, never while that line is being
  // granted; the grant waits for the snoop.
  longint snoop_line_out;
  bit     snoop_busy = 0;
  bit     snoop_rsp_in = 0;
  bit     snoop_fwd = 0;
  bit     snoop_data_seen = 0;
  integer snoop_start = 0;
  integer snoop_max = 0;
  integer snoop_count = 0;
  integer snoop_fwd_count = 0;
  bit     rsp_seen = 0;

  task automatic snoop_data_in(input bit [6:0] id, input bit [511:0] data);
    if (!snoop_busy || id != 7'(snoop_count)) fail("snoop data id");
    memory[snoop_line_out] = data;
    snoop_data_seen = 1'b1;
  endtask

  always @(posedge clk) begin
    if (started && SNOOPS != 0) begin
      if (snp_req_valid & snp_req_ready) begin
        snp_req_valid <= 1'b0;
        snoop_start = cycle;
        rsp_seen = 1'b0;
      end
      if (snoop_busy && !snp_req_valid && !rsp_seen && snp_rsp_valid) begin
        rsp_seen = 1'b1;
        if (cycle - snoop_start > snoop_max) snoop_max = cycle - snoop_start;
      end
      if (snp_rsp_valid & snp_rsp_ready) begin
        if (!snoop_busy || snp_rsp_id != 7'(snoop_count)) fail("snoop response id");
        snoop_rsp_in = 1'b1;
        snoop_fwd = snp_rsp_opcode == 2'd2;
        if (snoop_fwd) snoop_fwd_count = snoop_fwd_count + 1;
      end
      if (snoop_busy && snoop_rsp_in && (!snoop_fwd || snoop_data_seen)) begin
        snoop_busy = 1'b0;
        snooped_out.delete(snoop_line_out);
      end
      if (!snoop_busy && (($urandom & SNOOP_MASK) == 0) && cycle < window_end) begin
        longint line;
        integer port;
        integer back;
        port = $urandom & 7;
        back = 1 + ($urandom & 15);
        line = longint'(record_address(port, next_record[port] > back ? next_record[port] - back : 0) >> 6);
        if (!granting.exists(line)) begin
          snoop_busy = 1'b1;
          snoop_rsp_in = 1'b0;
          snoop_data_seen = 1'b0;
          snoop_count = snoop_count + 1;
          snoop_line_out = line;
          snooped_out[line] = 1'b1;
          snp_req_valid <= 1'b1;
          snp_req_line <= line[41:0];
          snp_req_id <= 7'(snoop_count);
        end
      end
    end
  end

  // RESET AND CLEAR
  // No ready or valid may rise before the tag clear ends.
  integer released_at = 0;
  always @(posedge clk) begin
    if (rst_n && cycle < released_at + 130 && released_at != 0) begin
      if (eng_ready != 0 || link_rsp_ready || link_rdata_ready || snp_req_ready || link_req_valid
          || link_wdata_valid || snp_rsp_valid) fail("port active during the tag clear");
    end
  end

  // RUN
  initial begin
    for (i = 0; i < 8; i = i + 1) next_record[i] = 0;
    for (i = 0; i < 64; i = i + 1) begin
      own_busy[i] = 0;
      push_busy[i] = 0;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    released_at = cycle;
    wait (dut.core_ready);
    $display("core ready %0d cycles after reset release", cycle - released_at);
    @(posedge clk);
    started = 1'b1;
    window_start = cycle + 3 * LAT;
    window_end = cycle + 8 * 4 * LINES_PER_PORT - 3 * LAT;
    if (FLUSH) begin
      wait (accepted == 8 * 4 * LINES_PER_PORT - 15);
    end else begin
      wait (accepted == 8 * 4 * LINES_PER_PORT);
    end
    repeat (LAT * 3 + 200) @(posedge clk);
    if (FLUSH) begin
      // CTRL write: enable and flush, node 3
      @(negedge ring_clk);
      ring_in = {4'd3, 1'b0, 1'b1, 2'd0, 8'h00, 32'h3};
      ring_in_valid = 1'b1;
      while (!ring_in_ready) @(negedge ring_clk);
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (20) @(posedge ring_clk);
      wait (!dut.flush_busy);
      $display("flush ended at cycle %0d", cycle);
      repeat (LAT * 2 + 50) @(posedge clk);
    end

    begin : check
      longint line;
      integer q;
      integer lines_checked;
      bit [511:0] held;
      bit [127:0] want;
      lines_checked = 0;
      foreach (expected_line[line]) begin
        lines_checked = lines_checked + 1;
        held = read_memory(line);
        for (q = 0; q < 4; q = q + 1) begin
          want = expected_line[line][128*q +: 128];
          if (held[128*q +: 128] != want) begin
            fail($sformatf("line %h quarter %0d holds %h, expected %h", line, q, held[128*q +: 128], want));
          end
        end
      end
      $display("checked %0d lines", lines_checked);
    end
    for (i = 0; i < 64; i = i + 1) begin
      if (own_busy[i] || push_busy[i]) fail($sformatf("tag %0d still outstanding", i));
    end
    $display("FIGURE records_per_cycle %0.3f", real'(window_records) / real'(window_end - window_start));
    $display("FIGURE snoop_cycles %0d (%0d snoops, %0d forwarded)", snoop_max, snoop_count, snoop_fwd_count);
    $display("host round trips: RdOwn %0d, DirtyEvict %0d (bound %0d)", max_own_trip, max_push_trip, LAT);
    $display("core smoke: %0d records, %0d errors", accepted, errors);
    if (errors != 0) $fatal(1, "core smoke failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("core smoke: time-out with %0d records accepted", accepted);
    $fatal(1, "time-out");
  end

endmodule
