`timescale 1ns/1ps
module tb_edge;

  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  integer errors = 0;
  integer cycle = 0;
  integer k;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // SYNCHRONIZERS
  reg  [3:0] sync_in = 4'd0;
  wire [3:0] sync_out;
  reg        rst_n_in = 1'b0;
  wire       rst_out;

  cwb_sync #(.WIDTH (4)) u_sync (.clk (clk), .d (sync_in), .q (sync_out));
  cwb_reset_sync u_reset_sync (.clk (clk), .rst_n_in (rst_n_in), .rst_out (rst_out));

  // CLOCK GATE
  reg  gate_en = 1'b0;
  reg  gate_scan = 1'b0;
  wire gclk;
  integer gated_edges = 0;

  cwb_icg u_icg (.clk (clk), .en (gate_en), .scan_en (gate_scan), .gclk (gclk));
  always @(posedge gclk) gated_edges = gated_edges + 1;

  // RAMS
  reg         tag_rd_en = 1'b0;
  reg  [6:0]  tag_rd_addr = 7'd0;
  wire [63:0] tag_rd_data;
  reg         tag_wr_en = 1'b0;
  reg  [6:0]  tag_wr_addr = 7'd0;
  reg  [63:0] tag_wr_data = 64'd0;
  reg  [63:0] tag_wr_mask = 64'd0;
  reg         data_en = 1'b0;
  reg         data_wr = 1'b0;
  reg  [7:0]  data_addr = 8'd0;
  reg [127:0] data_wr_data = 128'd0;
  wire [127:0] data_rd_data;

  cwb_tag_ram u_tag (
    .clk (clk), .rd_en (tag_rd_en), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data),
    .wr_en (tag_wr_en), .wr_addr (tag_wr_addr), .wr_data (tag_wr_data), .wr_mask (tag_wr_mask)
  );

  cwb_data_ram u_data (
    .clk (clk), .en (data_en), .wr (data_wr), .addr (data_addr), .wr_data (data_wr_data), .rd_data (data_rd_data)
  );

  task tag_write(input [6:0] addr, input [63:0] data, input [63:0] mask);
    begin
      tag_wr_en = 1'b1; tag_wr_addr = addr; tag_wr_data = data; tag_wr_mask = mask;
      @(posedge clk);
      #0.1 tag_wr_en = 1'b0;
    end
  endtask

  task tag_read(input [6:0] addr, input [63:0] expect_word);
    begin
      tag_rd_en = 1'b1; tag_rd_addr = addr;
      @(posedge clk);
      #0.1 tag_rd_en = 1'b0;
      if (tag_rd_data !== expect_word) fail("tag read");
    end
  endtask

  task data_access(input write, input [7:0] addr, input [127:0] word);
    begin
      data_en = 1'b1; data_wr = write; data_addr = addr; data_wr_data = word;
      @(posedge clk);
      #0.1 data_en = 1'b0; data_wr = 1'b0;
    end
  endtask

  reg [127:0] held;

  initial begin
    // reset synchronizer: asserts and releases two edges after the pin
    repeat (3) @(posedge clk);
    #0.3 rst_n_in = 1'b1;
    @(posedge clk); #0.1 if (rst_out !== 1'b1) fail("reset released after one edge");
    @(posedge clk); #0.1 if (rst_out !== 1'b0) fail("reset not released after two edges");
    #0.2 rst_n_in = 1'b0;
    @(posedge clk); #0.1 if (rst_out !== 1'b0) fail("reset asserted after one edge");
    @(posedge clk); #0.1 if (rst_out !== 1'b1) fail("reset not asserted after two edges");
    rst_n_in = 1'b1;

    // data synchronizer
    #0.2 sync_in = 4'ha;
    @(posedge clk); #0.1 if (sync_out === 4'ha) fail("sync after one edge");
    @(posedge clk); #0.1 if (sync_out !== 4'ha) fail("sync after two edges");

    // clock gate: enable sampled while the clock is low, scan_en forces the clock on
    @(negedge clk) gate_en = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk) gate_en = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk) gate_scan = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk) gate_scan = 1'b0;
    repeat (2) @(posedge clk);
    #0.1 if (gated_edges != 8) fail("clock gate edge count");

    // tag RAM: masked write, same-edge read returns the old word, output holds
    @(posedge clk);
    #0.1;
    tag_write(7'd5, 64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff);
    tag_write(7'd6, 64'h0123_4567_89ab_cdef, 64'hffff_ffff_ffff_ffff);
    tag_read(7'd5, 64'hffff_ffff_ffff_ffff);
    tag_write(7'd5, 64'h0000_0000_0000_0000, 64'h0000_0000_ffff_0000);
    tag_read(7'd5, 64'hffff_ffff_0000_ffff);
    tag_wr_en = 1'b1; tag_wr_addr = 7'd6; tag_wr_data = 64'd0; tag_wr_mask = {64{1'b1}};
    tag_rd_en = 1'b1; tag_rd_addr = 7'd6;
    @(posedge clk);
    #0.1 tag_wr_en = 1'b0; tag_rd_en = 1'b0;
    if (tag_rd_data !== 64'h0123_4567_89ab_cdef) fail("tag read during write not old");
    repeat (3) @(posedge clk);
    #0.1 if (tag_rd_data !== 64'h0123_4567_89ab_cdef) fail("tag output did not hold");
    tag_read(7'd6, 64'd0);

    // data RAM: writes replace, read data the cycle after, output holds
    for (k = 0; k < 4; k = k + 1) begin
      data_access(1'b1, k[7:0], {4{$urandom}});
    end
    data_access(1'b1, 8'd9, {32'h1, 32'h2, 32'h3, 32'h4});
    data_access(1'b1, 8'd9, {32'h10, 32'h20, 32'h30, 32'h40});
    data_access(1'b0, 8'd9, 128'd0);
    held = data_rd_data;
    if (held !== {32'h10, 32'h20, 32'h30, 32'h40}) fail("data read");
    data_access(1'b1, 8'd9, 128'd0);
    repeat (2) @(posedge clk);
    #0.1 if (data_rd_data !== held) fail("data output did not hold");
    data_access(1'b0, 8'd9, 128'd0);
    if (data_rd_data !== 128'd0) fail("data write did not replace");

    if (errors == 0) $display("PASS tb_edge");
    else $display("FAIL tb_edge: %0d errors", errors);
    $finish;
  end

endmodule
