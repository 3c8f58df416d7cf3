// Four-state check that no control output of the engine is unknown after reset and the tag clear.
`timescale 1ns/1ps

module cwb_xcheck_tb;

  // SETTINGS
  localparam real PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CLEAR_CYCLES = 140;      // synchronizer and tag clear, with a margin
  localparam int  RING_SETTLE_CYCLES = 4;
  localparam int  IDLE_CYCLES = 2000;
  localparam int  RANDOM_CYCLES = 10000;
  localparam int  DRAIN_CYCLES = 1000;
  localparam int  LINES = 24;
  localparam logic [3:0] NODE = 4'd5;

  int unknown_cycles = 0;
  int checked_cycles = 0;
  int checked_ring_cycles = 0;
  bit core_armed = 0;
  bit ring_armed = 0;
  bit stimulus = 0;
  int cycle = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // DUT PORTS
  logic [7:0]    eng_valid = '0;
  wire  [7:0]    eng_ready;
  logic [383:0]  eng_addr = '0;
  logic [1023:0] eng_record = '0;
  wire           link_req_valid;
  logic          link_req_ready = 1'b0;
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
  logic          link_wdata_ready = 1'b0;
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
  logic          snp_rsp_ready = 1'b0;
  wire  [1:0]    snp_rsp_opcode;
  wire  [6:0]    snp_rsp_id;
  logic          ring_in_valid = 1'b0;
  wire           ring_in_ready;
  logic [47:0]   ring_in = '0;
  wire           ring_out_valid;
  logic          ring_out_ready = 1'b0;
  wire  [47:0]   ring_out;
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
    .ring_node_id     (NODE)
  );

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // UNKNOWN CHECK
  // Sampled mid-cycle, once the resets and the tag clear are over. A payload is checked while its valid is high.
  task automatic report_unknown(string what, string value);
    unknown_cycles++;
    if (unknown_cycles <= 10) $display("INFO cycle %0d: %s is %s", cycle, what, value);
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      checked_cycles++;
      if ($isunknown({eng_ready, link_req_valid, link_rsp_ready, link_rdata_ready, link_wdata_valid,
                      snp_req_ready, snp_rsp_valid, scan_out}))
        report_unknown("eng_ready, the link and snoop valids and readies, scan_out",
                       $sformatf("%b", {eng_ready, link_req_valid, link_rsp_ready, link_rdata_ready,
                                        link_wdata_valid, snp_req_ready, snp_rsp_valid, scan_out}));
      if ($isunknown({link_req_opcode, snp_rsp_opcode, snp_rsp_id}))
        report_unknown("link_req_opcode, snp_rsp_opcode, snp_rsp_id",
                       $sformatf("%b", {link_req_opcode, snp_rsp_opcode, snp_rsp_id}));
      if (link_req_valid === 1'b1 && $isunknown({link_req_line, link_req_tag}))
        report_unknown("link_req_line, link_req_tag", $sformatf("%b", {link_req_line, link_req_tag}));
      if (link_wdata_valid === 1'b1 && $isunknown({link_wdata_tag, link_wdata_snoop, link_wdata_bogus}))
        report_unknown("link_wdata_tag, link_wdata_snoop, link_wdata_bogus",
                       $sformatf("%b", {link_wdata_tag, link_wdata_snoop, link_wdata_bogus}));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      checked_ring_cycles++;
      if ($isunknown({ring_in_ready, ring_out_valid}))
        report_unknown("ring_in_ready, ring_out_valid", $sformatf("%b", {ring_in_ready, ring_out_valid}));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out))
        report_unknown("ring_out", $sformatf("%b", ring_out));
    end
  end

  // LINES
  // Queues at power-of-two spacing and a few neighbours, so that sets fill and lines are evicted.
  logic [41:0] pool [LINES];

  initial begin
    for (int i = 0; i < LINES; i++)
      pool[i] = (i < 8) ? 42'(i) << 14 : (i < 16) ? 42'h100 + 42'(i) : 42'(i) << 7;
  end

  // ENGINE PORTS
  int records = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (eng_valid[p] && eng_ready[p] === 1'b1) begin
        eng_valid[p] <= 1'b0;
        records++;
      end
      if ((!eng_valid[p] || eng_ready[p] === 1'b1) && stimulus && chance(30)) begin
        logic [47:0] address;
        address = {pool[$urandom_range(LINES - 1)], 2'($urandom_range(3)), 4'h0};
        if (chance(1)) address[3:0] = 4'h8;
        eng_valid[p] <= 1'b1;
        eng_addr[48 * p +: 48] <= address;
        eng_record[128 * p +: 128] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // HOST
  // Keeps the link's rules: data before GO, no snoop to a line between its data and its GO, and no
  // grant of a line while the host's own snoop to it is open.
  typedef struct {
    logic [6:0]  tag;
    logic [41:0] line;
    int          due;
  } request_t;

  request_t fills [$];                 // RdOwn waiting for its data
  request_t grants [$];                // data sent, GO waiting
  request_t pulls [$];                 // DirtyEvict waiting for GO_WritePull
  logic [41:0] granting_line [128];    // the line of an RdOwn from its data offer to its GO
  bit          granting [128];
  bit          snoop_open [128];
  bit          snoop_answered [128];
  bit          snoop_data_due [128];
  logic [41:0] snoop_line [128];
  logic [6:0]  next_snoop_id = '0;
  int link_requests = 0;
  int snoops_answered = 0;

  function automatic bit line_snooped(logic [41:0] line);
    for (int id = 0; id < 128; id++)
      if (snoop_open[id] && snoop_line[id] == line) return 1;
    return 0;
  endfunction

  function automatic bit line_granting(logic [41:0] line);
    for (int tag = 0; tag < 128; tag++)
      if (granting[tag] && granting_line[tag] == line) return 1;
    return 0;
  endfunction

  function automatic int open_snoops();
    int count = 0;
    for (int id = 0; id < 128; id++) count += snoop_open[id];
    return count;
  endfunction

  task automatic close_snoop(int id);
    if (snoop_answered[id] && !snoop_data_due[id]) begin
      snoop_open[id] = 0;
      snoops_answered++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      link_req_ready <= 1'b0;
      link_wdata_ready <= 1'b0;
      snp_rsp_ready <= 1'b0;
    end else begin
      cycle++;

      // requests and data from the engine
      if (link_req_valid === 1'b1 && link_req_ready) begin
        link_requests++;
        if (link_req_opcode == 2'd1)
          fills.push_back('{tag: link_req_tag, line: link_req_line, due: cycle + $urandom_range(4, 40)});
        else
          pulls.push_back('{tag: link_req_tag, line: link_req_line, due: cycle + $urandom_range(4, 60)});
      end
      if (link_wdata_valid === 1'b1 && link_wdata_ready && link_wdata_snoop === 1'b1) begin
        snoop_data_due[link_wdata_tag] = 0;
        close_snoop(link_wdata_tag);
      end
      if (snp_rsp_valid === 1'b1 && snp_rsp_ready) begin
        snoop_answered[snp_rsp_id] = 1;
        if (snp_rsp_opcode != 2'd2) snoop_data_due[snp_rsp_id] = 0;
        close_snoop(snp_rsp_id);
      end

      // transfers to the engine
      if (link_rdata_valid && link_rdata_ready === 1'b1) begin
        link_rdata_valid <= 1'b0;
        grants.push_back('{tag: link_rdata_tag, line: granting_line[link_rdata_tag], due: cycle + $urandom_range(1, 6)});
      end
      if (link_rsp_valid && link_rsp_ready === 1'b1) begin
        link_rsp_valid <= 1'b0;
        if (link_rsp_opcode == 2'd1) granting[link_rsp_tag] = 0;
      end
      if (snp_req_valid && snp_req_ready === 1'b1) snp_req_valid <= 1'b0;

      link_req_ready <= stimulus ? chance(80) : 1'b1;
      link_wdata_ready <= stimulus ? chance(80) : 1'b1;
      snp_rsp_ready <= stimulus ? chance(85) : 1'b1;

      // fill data
      if (!(link_rdata_valid && link_rdata_ready !== 1'b1)) begin
        foreach (fills[i]) begin
          if (fills[i].due <= cycle && !line_snooped(fills[i].line)) begin
            link_rdata_valid <= 1'b1;
            link_rdata_tag <= fills[i].tag;
            link_rdata <= {16{$urandom}};
            granting[fills[i].tag] = 1;
            granting_line[fills[i].tag] = fills[i].line;
            fills.delete(i);
            break;
          end
        end
      end

      // responses: a GO a cycle or more after its data, a write pull once due
      if (!(link_rsp_valid && link_rsp_ready !== 1'b1)) begin
        if (grants.size() > 0 && grants[0].due <= cycle) begin
          link_rsp_valid <= 1'b1;
          link_rsp_opcode <= 2'd1;
          link_rsp_tag <= grants[0].tag;
          void'(grants.pop_front());
        end else if (pulls.size() > 0 && pulls[0].due <= cycle) begin
          link_rsp_valid <= 1'b1;
          link_rsp_opcode <= 2'd2;
          link_rsp_tag <= pulls[0].tag;
          void'(pulls.pop_front());
        end
      end

      // snoops
      if (!(snp_req_valid && snp_req_ready !== 1'b1) && stimulus && chance(4) && open_snoops() < 4
          && !snoop_open[next_snoop_id]) begin
        logic [41:0] line;
        line = pool[$urandom_range(LINES - 1)];
        if (!line_snooped(line) && !line_granting(line)) begin
          snp_req_valid <= 1'b1;
          snp_req_line <= line;
          snp_req_id <= next_snoop_id;
          snoop_open[next_snoop_id] = 1;
          snoop_answered[next_snoop_id] = 0;
          snoop_data_due[next_snoop_id] = 1;
          snoop_line[next_snoop_id] = line;
          next_snoop_id <= next_snoop_id + 7'd1;
        end
      end
    end
  end

  // REGISTER RING
  // Reads and writes to this node, including an unmapped address, and packets passing to other nodes.
  int ring_packets = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      ring_in_valid <= 1'b0;
      ring_packets++;
    end
    ring_out_ready <= stimulus ? chance(90) : 1'b1;
    if ((!ring_in_valid || ring_in_ready === 1'b1) && stimulus && chance(20)) begin
      logic [3:0] node;
      logic       write;
      logic [7:0] address;
      logic [31:0] data;
      node = chance(70) ? NODE : 4'($urandom_range(15));
      write = chance(40);
      address = chance(5) ? 8'h40 : 8'($urandom_range(7) * 4);
      // Writes keep the engine enabled, and now and then start a flush.
      data = (address == 8'h00) ? (chance(10) ? 32'h3 : 32'h1) : $urandom;
      ring_in_valid <= 1'b1;
      ring_in <= {node, 1'b0, write, 2'b00, address, data};
    end
  end

  // SEQUENCE
  initial begin
    // Both resets together, longer than either minimum, then the tag clear.
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_SETTLE_CYCLES) @(negedge ring_clk);
    ring_armed = 1;
    repeat (CLEAR_CYCLES) @(negedge clk);
    core_armed = 1;

    repeat (IDLE_CYCLES) @(negedge clk);
    stimulus = 1;
    repeat (RANDOM_CYCLES) @(negedge clk);
    stimulus = 0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("FIGURE xcheck_cycles %0d", checked_cycles);
    $display("FIGURE xcheck_ring_cycles %0d", checked_ring_cycles);
    $display("FIGURE xcheck_unknown_cycles %0d", unknown_cycles);
    $display("FIGURE xcheck_records %0d", records);
    $display("FIGURE xcheck_link_requests %0d", link_requests);
    $display("FIGURE xcheck_snoops_answered %0d", snoops_answered);
    $display("FIGURE xcheck_ring_packets %0d", ring_packets);
    if (records == 0 || link_requests == 0 || snoops_answered == 0 || ring_packets == 0) begin
      $display("FAIL xcheck: the random phase moved no traffic on some interface");
      $fatal(1);
    end
    if (unknown_cycles != 0) begin
      $display("FAIL xcheck: %0d samples with an unknown control output", unknown_cycles);
      $fatal(1);
    end
    $display("PASS xcheck: no control output unknown in %0d core and %0d ring cycles after reset",
             checked_cycles, checked_ring_cycles);
    $finish;
  end

endmodule
