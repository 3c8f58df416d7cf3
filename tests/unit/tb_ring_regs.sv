`timescale 1ns/1ps
module tb_ring_regs;

  localparam [3:0] NODE = 4'd3;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  always #0.5555 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  wire        rst;
  wire        ring_rst;
  reg         ring_in_valid = 1'b0;
  wire        ring_in_ready;
  reg  [47:0] ring_in = 48'd0;
  wire        ring_out_valid;
  reg         ring_out_ready = 1'b1;
  wire [47:0] ring_out;
  wire        reg_req;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [1:0]  reg_status;
  wire        enable;
  wire        flush_start;
  reg         flush_busy = 1'b0;
  reg         core_ready = 1'b0;
  reg         ev_record = 1'b0;
  reg         ev_push = 1'b0;
  reg         ev_snoop = 1'b0;
  reg         ev_stall = 1'b0;
  reg         err_misaligned = 1'b0;
  reg  [2:0]  err_port = 3'd0;
  reg  [47:0] err_addr = 48'd0;
  reg         err_link = 1'b0;
  reg  [6:0]  err_link_tag = 7'd0;

  cwb_reset_sync u_core_reset (.clk (clk), .rst_n_in (rst_n), .rst_out (rst));
  cwb_reset_sync u_ring_reset (.clk (ring_clk), .rst_n_in (ring_rst_n), .rst_out (ring_rst));

  cwb_ring u_ring (
    .ring_clk (ring_clk), .ring_rst (ring_rst), .ring_node_id (NODE),
    .ring_in_valid (ring_in_valid), .ring_in_ready (ring_in_ready), .ring_in (ring_in),
    .ring_out_valid (ring_out_valid), .ring_out_ready (ring_out_ready), .ring_out (ring_out),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_status (reg_status), .core_ready (core_ready)
  );

  cwb_regs #(.TRACKER_ENTRIES (32)) u_regs (
    .clk (clk), .rst (rst),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_status (reg_status),
    .enable (enable), .flush_start (flush_start), .flush_busy (flush_busy), .core_ready (core_ready),
    .ev_record (ev_record), .ev_push (ev_push), .ev_snoop (ev_snoop), .ev_stall (ev_stall),
    .err_misaligned (err_misaligned), .err_port (err_port), .err_addr (err_addr),
    .err_link (err_link), .err_link_tag (err_link_tag)
  );

  integer errors = 0;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 20) $display("FAIL %0t: %0s", $time, what);
    end
  endtask

  // CORE READY AFTER THE TAG CLEAR
  integer clear_count = 0;
  reg     core_hold = 1'b0;
  always @(posedge clk) begin
    if (rst | core_hold) begin
      core_ready <= 1'b0;
      clear_count <= 0;
    end else if (clear_count < 128) begin
      clear_count <= clear_count + 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // FLUSH ENGINE STAND-IN
  integer flush_starts = 0;
  integer flush_count = 0;
  always @(posedge clk) begin
    if (flush_start) begin
      flush_starts <= flush_starts + 1;
      flush_busy <= 1'b1;
      flush_count <= 300;
    end else if (flush_count > 0) begin
      flush_count <= flush_count - 1;
    end else begin
      flush_busy <= 1'b0;
    end
  end

  // RING RECEIVER
  reg [47:0] rx [0:1023];
  integer    rx_count = 0;
  integer    ring_cycle = 0;
  integer    ready_percent = 100;
  integer    reset_ring_cycles = 0;
  integer    release_cycles = 0;
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid && ring_out_ready) begin
      rx[rx_count] = ring_out;
      rx_count = rx_count + 1;
    end
    ring_out_ready <= ($urandom % 100) < ready_percent;

    // ring_in_ready and ring_out_valid are low from the synchronized reset (third edge) to two cycles after its release
    if (!ring_rst_n) begin
      reset_ring_cycles = reset_ring_cycles + 1;
      release_cycles = 0;
    end else begin
      if (release_cycles < 10) release_cycles = release_cycles + 1;
      if (release_cycles > 2) reset_ring_cycles = 0;
    end
    if (reset_ring_cycles > 3 && (ring_in_ready || ring_out_valid)) fail("ring ready or valid during reset");
  end

  // The stimulus changes 1 ns after an edge, so every simulator samples it alike.
  reg in_taken = 1'b0;
  always @(posedge ring_clk) in_taken <= ring_in_valid & ring_in_ready;

  task ring_send(input [47:0] packet);
    begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in = packet;
      @(posedge ring_clk);
      #1;
      while (!in_taken) begin
        @(posedge ring_clk);
        #1;
      end
      ring_in_valid = 1'b0;
    end
  endtask

  reg [1:0]  got_status;
  reg [31:0] got_data;

  task access(input write, input [7:0] addr, input [31:0] wdata);
    integer first;
    integer limit;
    begin
      first = rx_count;
      ring_send({NODE, 1'b0, write, 2'b00, addr, wdata});
      limit = 0;
      while (rx_count == first && limit < 200) begin
        @(posedge ring_clk);
        limit = limit + 1;
      end
      if (rx_count == first) begin
        fail("no response");
        got_status = 2'd3;
      end else begin
        if (rx[first][47:44] != NODE || !rx[first][43] || rx[first][42] != write || rx[first][39:32] != addr) fail("response header");
        got_status = rx[first][41:40];
        got_data = rx[first][31:0];
      end
    end
  endtask

  task expect_read(input [7:0] addr, input [31:0] value);
    begin
      access(1'b0, addr, 32'd0);
      if (got_status != 2'd0 || got_data != value) begin
        $display("     read %h: status %0d data %h, expected %h", addr, got_status, got_data, value);
        fail("read value");
      end
    end
  endtask

  task expect_write(input [7:0] addr, input [31:0] value);
    begin
      access(1'b1, addr, value);
      if (got_status != 2'd0 || got_data != 32'd0) fail("write response");
    end
  endtask

  task pulse_events(input integer records, input integer pushes, input integer snoops, input integer stalls);
    integer n;
    begin
      for (n = 0; n < 8; n = n + 1) begin
        @(posedge clk);
        #0.1;
        ev_record = n < records;
        ev_push = n < pushes;
        ev_snoop = n < snoops;
        ev_stall = n < stalls;
      end
      @(posedge clk);
      #0.1;
      ev_record = 1'b0;
      ev_push = 1'b0;
      ev_snoop = 1'b0;
      ev_stall = 1'b0;
    end
  endtask

  task wait_core_ready;
    begin
      while (!core_ready) @(posedge clk);
      repeat (4) @(posedge ring_clk);
    end
  endtask

  // TESTS
  integer k;
  integer d;
  integer first;
  integer outcome_ok;
  integer outcome_not_ready;
  integer outcome_none;

  initial begin
    repeat (5) @(posedge ring_clk);
    #1.3 rst_n = 1'b1;
    #2.1 ring_rst_n = 1'b1;

    // request during the tag clear
    repeat (3) @(posedge ring_clk);
    access(1'b0, 8'h00, 32'd0);
    if (got_status != 2'd1 || got_data != 32'd0) fail("NOT_READY during tag clear");
    wait_core_ready;

    // reset values and plain accesses
    expect_read(8'h00, 32'h1);
    expect_read(8'h04, 32'h0000_2001);
    expect_read(8'h08, 32'h0);
    expect_read(8'h0c, 32'h0);
    expect_read(8'h13, 32'h0);
    access(1'b0, 8'h20, 32'd0);
    if (got_status != 2'd2 || got_data != 32'd0) fail("unmapped read");
    access(1'b1, 8'h40, 32'hffff_ffff);
    if (got_status != 2'd2) fail("unmapped write");
    expect_write(8'h00, 32'h0);
    if (enable !== 1'b0) fail("enable write");
    expect_read(8'h00, 32'h0);

    // flush start and busy
    expect_write(8'h00, 32'h3);
    if (flush_starts != 1) fail("flush_start pulse");
    expect_read(8'h00, 32'h3);
    while (flush_busy) @(posedge clk);
    expect_read(8'h00, 32'h1);

    // counters
    pulse_events(5, 3, 2, 7);
    expect_read(8'h10, 32'd5);
    expect_read(8'h14, 32'd3);
    expect_read(8'h18, 32'd2);
    expect_read(8'h1c, 32'd7);
    expect_write(8'h10, 32'hdead);
    expect_read(8'h10, 32'd0);
    expect_read(8'h14, 32'd3);

    // error capture, first one kept, write 1 to clear
    @(posedge clk);
    #0.1 err_misaligned = 1'b1; err_port = 3'd5; err_addr = 48'h1234_5678_9ab1;
    @(posedge clk);
    #0.1 err_misaligned = 1'b0; err_link = 1'b1; err_link_tag = 7'h45;
    @(posedge clk);
    #0.1 err_link = 1'b0;
    expect_read(8'h08, 32'h9500_1234);
    expect_read(8'h0c, 32'h5678_9ab1);
    expect_read(8'h04, 32'h0000_2005);
    expect_write(8'h08, 32'h8000_0000);
    expect_read(8'h04, 32'h0000_2001);
    @(posedge clk);
    #0.1 err_link = 1'b1;
    @(posedge clk);
    #0.1 err_link = 1'b0;
    expect_read(8'h08, 32'ha000_0000);
    expect_read(8'h0c, 32'h0000_0045);
    expect_write(8'h08, 32'hffff_ffff);
    expect_read(8'h08, 32'h2000_0000);

    // forwarding: order kept under backpressure, responses with this node pass through
    ready_percent = 50;
    first = rx_count;
    for (k = 0; k < 40; k = k + 1) begin
      ring_send({(k % 3 == 0) ? NODE : {1'b1, k[2:0]}, (k % 3 == 0), k[0], 2'd0, k[7:0], $urandom});
    end
    ready_percent = 100;
    repeat (10) @(posedge ring_clk);
    if (rx_count - first != 40) fail("forwarded count");
    for (k = 0; k < 40; k = k + 1) if (rx[first + k][39:32] != k[7:0]) fail("forwarded order");

    // one cycle of delay when downstream is ready
    @(posedge ring_clk);
    #1 ring_in_valid = 1'b1;
    ring_in = {4'hc, 1'b0, 1'b0, 2'd0, 8'h77, 32'h1};
    @(posedge ring_clk);
    #1 ring_in_valid = 1'b0;
    if (!in_taken || !ring_out_valid || ring_out[39:32] != 8'h77) fail("forward delay");

    // an acknowledge left high holds back the next request
    force u_regs.reg_ack = 1'b1;
    core_hold = 1'b1;
    repeat (4) @(posedge ring_clk);
    access(1'b0, 8'h00, 32'd0);
    if (got_status != 2'd1) fail("NOT_READY with core_ready low");
    core_hold = 1'b0;
    wait_core_ready;
    fork
      access(1'b0, 8'h00, 32'd0);
      begin
        repeat (12) begin
          @(posedge ring_clk);
          if (reg_req) fail("request raised while the acknowledge is high");
        end
        release u_regs.reg_ack;
      end
    join
    if (got_status != 2'd0 || got_data != 32'h1) fail("request after the acknowledge fell");

    // core reset at every point of a request, minimum length of 4 clk cycles
    outcome_ok = 0;
    outcome_not_ready = 0;
    for (d = 0; d < 80; d = d + 1) begin
      wait_core_ready;
      first = rx_count;
      fork
        access(1'b1, 8'h00, 32'h0);
        begin
          repeat (d) @(posedge clk);
          #0.2 rst_n = 1'b0;
          repeat (4) @(posedge clk);
          #0.2 rst_n = 1'b1;
        end
      join
      if (got_status == 2'd0) outcome_ok = outcome_ok + 1;
      else if (got_status == 2'd1) outcome_not_ready = outcome_not_ready + 1;
      else fail("core reset outcome");
      wait_core_ready;
      if (reg_ack !== 1'b0 || reg_req !== 1'b0) fail("handshake not idle after core reset");
      expect_read(8'h00, 32'h1);
    end
    $display("core reset sweep: %0d OK, %0d NOT_READY", outcome_ok, outcome_not_ready);
    if (outcome_ok == 0 || outcome_not_ready == 0) fail("core reset sweep did not reach both outcomes");

    // ring reset at every point of a request, minimum length of 4 ring_clk cycles
    outcome_ok = 0;
    outcome_none = 0;
    for (d = 0; d < 90; d = d + 1) begin
      first = rx_count;
      fork
        begin
          #1 ring_in_valid = 1'b1;
          ring_in = {NODE, 1'b0, 1'b0, 2'd0, 8'h04, 32'd0};
          @(posedge ring_clk);
          #1;
          while (!in_taken && ring_rst_n) begin
            @(posedge ring_clk);
            #1;
          end
          ring_in_valid = 1'b0;
        end
        begin
          repeat (d) @(posedge clk);
          #0.2 ring_rst_n = 1'b0;
          repeat (4) @(posedge ring_clk);
          #0.3 ring_rst_n = 1'b1;
        end
      join
      ring_in_valid = 1'b0;
      repeat (20) @(posedge ring_clk);
      if (rx_count == first) outcome_none = outcome_none + 1;
      else if (rx_count == first + 1 && rx[first][41:40] == 2'd0) outcome_ok = outcome_ok + 1;
      else fail("ring reset outcome");
      if (reg_ack !== 1'b0 || reg_req !== 1'b0) fail("handshake not idle after ring reset");
      expect_read(8'h04, 32'h0000_2001);
    end
    $display("ring reset sweep: %0d answered, %0d dropped", outcome_ok, outcome_none);
    if (outcome_ok == 0 || outcome_none == 0) fail("ring reset sweep did not reach both outcomes");

    // both resets together, then an access in the first cycles after
    fork
      begin #0.4 rst_n = 1'b0; repeat (4) @(posedge clk); #0.2 rst_n = 1'b1; end
      begin #0.7 ring_rst_n = 1'b0; repeat (4) @(posedge ring_clk); #0.3 ring_rst_n = 1'b1; end
    join
    access(1'b0, 8'h00, 32'd0);
    if (got_status != 2'd1) fail("NOT_READY right after both resets");
    wait_core_ready;
    expect_read(8'h00, 32'h1);

    if (errors == 0) $display("PASS tb_ring_regs");
    else $display("FAIL tb_ring_regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL tb_ring_regs: watchdog");
    $finish;
  end

endmodule
