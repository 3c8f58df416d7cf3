`timescale 1ns/1ps
module tb_ingress;

  localparam DEPTH = 4096;

  reg           clk = 1'b0;
  reg           rst = 1'b1;
  reg           enable = 1'b1;
  reg           core_ready = 1'b0;
  reg           flush_busy = 1'b0;
  reg  [7:0]    eng_valid = 8'd0;
  wire [7:0]    eng_ready;
  reg  [383:0]  eng_addr = 384'd0;
  reg  [1023:0] eng_record = 1024'd0;
  wire          rec_valid;
  reg           rec_ready = 1'b0;
  wire [2:0]    rec_port;
  wire [47:0]   rec_addr;
  wire [127:0]  rec_data;
  wire          err_misaligned;
  wire [2:0]    err_port;
  wire [47:0]   err_addr;
  wire          stall_cycle;

  cwb_ingress dut (
    .clk (clk), .rst (rst), .scan_en (1'b0), .enable (enable), .core_ready (core_ready), .flush_busy (flush_busy),
    .eng_valid (eng_valid), .eng_ready (eng_ready), .eng_addr (eng_addr), .eng_record (eng_record),
    .rec_valid (rec_valid), .rec_ready (rec_ready), .rec_port (rec_port), .rec_addr (rec_addr), .rec_data (rec_data),
    .err_misaligned (err_misaligned), .err_port (err_port), .err_addr (err_addr), .stall_cycle (stall_cycle)
  );

  always #0.5555 clk = ~clk;

  // EXPECTED RECORDS PER PORT
  reg [47:0]  exp_addr [0:8*DEPTH-1];
  reg [127:0] exp_data [0:8*DEPTH-1];
  integer     exp_head [0:7];
  integer     exp_tail [0:7];
  integer     sequence_number [0:7];
  integer     waited [0:7];
  integer     errors = 0;
  integer     delivered = 0;
  integer     dropped = 0;
  integer     cycle = 0;
  integer     valid_percent = 50;
  integer     ready_percent = 70;
  integer     misaligned_percent = 6;
  reg         saturate = 1'b0;
  reg         open_last = 1'b0;
  reg         stall_expected = 1'b0;
  reg         hold_check = 1'b0;
  reg [2:0]   hold_port;
  reg [47:0]  hold_addr;
  reg [127:0] hold_data;
  integer     p;
  integer     q;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 10) $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  task new_record(input integer port);
    reg [47:0] addr;
    begin
      addr = {$urandom, $urandom};
      addr[3:0] = (($urandom % 100) < misaligned_percent) ? (4'd1 + ($urandom % 15)) : 4'd0;
      eng_addr[48*port +: 48] <= addr;
      eng_record[128*port +: 128] <= {port[7:0], 24'd0, $urandom, $urandom, sequence_number[port]};
      sequence_number[port] = sequence_number[port] + 1;
    end
  endtask

  task clear_expected;
    begin
      for (p = 0; p < 8; p = p + 1) begin
        exp_head[p] = 0;
        exp_tail[p] = 0;
        waited[p] = 0;
      end
    end
  endtask

  // CHECKS AND STIMULUS AT EACH EDGE
  always @(posedge clk) begin
    cycle = cycle + 1;

    // ready follows the open condition of the previous cycle
    if (!open_last && (eng_ready != 8'd0)) fail("eng_ready high while closed");
    if (cycle > 1 && stall_cycle !== stall_expected) fail("stall_cycle");
    open_last = enable & core_ready & ~flush_busy & ~rst;
    stall_expected = ~rst & (|(eng_valid & ~eng_ready));

    if (hold_check) begin
      if (!rec_valid || rec_port != hold_port || rec_addr != hold_addr || rec_data != hold_data) fail("rec payload changed while stalled");
    end
    hold_check = rec_valid & ~rec_ready & ~rst;
    hold_port = rec_port;
    hold_addr = rec_addr;
    hold_data = rec_data;

    // outputs against the expected order of their port
    if (!rst && rec_valid && rec_ready) begin
      q = rec_port;
      if (exp_head[q] == exp_tail[q]) fail("record with nothing expected");
      else begin
        if (rec_addr != exp_addr[q*DEPTH + exp_head[q]] || rec_data != exp_data[q*DEPTH + exp_head[q]]) fail("record mismatch");
        if (rec_addr[3:0] != 4'd0) fail("misaligned record passed");
        exp_head[q] = exp_head[q] + 1;
      end
      delivered = delivered + 1;
    end
    if (!rst && err_misaligned) begin
      q = err_port;
      if (exp_head[q] == exp_tail[q]) fail("error with nothing expected");
      else begin
        if (err_addr != exp_addr[q*DEPTH + exp_head[q]]) fail("error address mismatch");
        if (err_addr[3:0] == 4'd0) fail("aligned record dropped");
        exp_head[q] = exp_head[q] + 1;
      end
      dropped = dropped + 1;
    end

    // round-robin bound: a waiting port sees at most eight others served
    if (!rst && (rec_valid && rec_ready || err_misaligned)) begin
      q = rec_valid ? rec_port : err_port;
      for (p = 0; p < 8; p = p + 1) begin
        if (p == q) waited[p] = 0;
        else if (exp_head[p] != exp_tail[p]) begin
          waited[p] = waited[p] + 1;
          if (waited[p] > 8) fail("round-robin bound");
        end
      end
    end

    // sources: a transfer moves the record to the expected list
    for (p = 0; p < 8; p = p + 1) begin
      if (!rst && eng_valid[p] && eng_ready[p]) begin
        exp_addr[p*DEPTH + exp_tail[p]] = eng_addr[48*p +: 48];
        exp_data[p*DEPTH + exp_tail[p]] = eng_record[128*p +: 128];
        exp_tail[p] = exp_tail[p] + 1;
        eng_valid[p] <= 1'b0;
      end
      if (rst || !(eng_valid[p] && !eng_ready[p])) begin
        if (saturate || (($urandom % 100) < valid_percent)) begin
          eng_valid[p] <= 1'b1;
          new_record(p);
        end else begin
          eng_valid[p] <= 1'b0;
        end
      end
    end
    rec_ready <= saturate | (($urandom % 100) < ready_percent);
  end

  // PHASES
  integer start_count;
  integer k;

  initial begin
    for (p = 0; p < 8; p = p + 1) sequence_number[p] = 0;
    clear_expected;
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    repeat (3) @(posedge clk);
    #0.1 core_ready = 1'b1;

    // random traffic
    repeat (3000) @(posedge clk);

    // enable, flush and core_ready closing the ports
    for (k = 0; k < 40; k = k + 1) begin
      @(posedge clk);
      #0.1;
      enable = ($urandom % 4) != 0;
      flush_busy = ($urandom % 5) == 0;
      core_ready = ($urandom % 6) != 0;
      repeat ($urandom % 20) @(posedge clk);
    end
    #0.1;
    enable = 1'b1;
    flush_busy = 1'b0;
    core_ready = 1'b1;

    // saturated, aligned: one record a cycle
    misaligned_percent = 0;
    saturate = 1'b1;
    repeat (50) @(posedge clk);
    start_count = delivered;
    repeat (400) @(posedge clk);
    if (delivered - start_count < 399) begin
      $display("FAIL throughput %0d records in 400 cycles", delivered - start_count);
      errors = errors + 1;
    end else $display("saturated: %0d records in 400 cycles", delivered - start_count);
    saturate = 1'b0;
    misaligned_percent = 6;

    // resets in mid-traffic
    for (k = 0; k < 10; k = k + 1) begin
      repeat (50 + ($urandom % 100)) @(posedge clk);
      #0.1 rst = 1'b1;
      @(posedge clk);
      #0.1;
      if (eng_ready != 8'd0 || rec_valid || err_misaligned) fail("outputs during reset");
      repeat (3) @(posedge clk);
      #0.1;
      clear_expected;
      rst = 1'b0;
      core_ready = 1'b1;
    end

    repeat (500) @(posedge clk);
    rec_ready <= 1'b1;
    valid_percent = 0;
    repeat (100) @(posedge clk);
    for (p = 0; p < 8; p = p + 1) if (exp_head[p] != exp_tail[p]) fail("records left behind");
    $display("delivered %0d, dropped misaligned %0d", delivered, dropped);
    if (errors == 0 && delivered > 3000 && dropped > 50) $display("PASS tb_ingress");
    else $display("FAIL tb_ingress: %0d errors", errors);
    $finish;
  end

endmodule
