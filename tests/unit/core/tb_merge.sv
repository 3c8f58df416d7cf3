`timescale 1ns/1ps
module tb_merge;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          rst = 1'b1;
  reg          rec_valid = 1'b0;
  reg          rec_pair = 1'b0;
  reg  [1:0]   rec_quarter = 2'd0;
  reg  [7:0]   rec_row = 8'd0;
  reg  [127:0] rec_data = 128'd0;
  reg          fill_valid = 1'b0;
  reg          fill_pair = 1'b0;
  reg  [7:0]   fill_row = 8'd0;
  reg  [3:0]   fill_need = 4'd0;
  reg  [511:0] fill_data = 512'd0;
  wire         fill_done;
  reg          read_valid = 1'b0;
  reg          read_pair = 1'b0;
  reg  [7:0]   read_row = 8'd0;
  wire [1:0]   read_ok;
  wire [511:0] read_data;
  wire         rec_hold;

  cwb_merge dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .rec_valid (rec_valid), .rec_pair (rec_pair), .rec_quarter (rec_quarter), .rec_row (rec_row),
    .rec_data (rec_data),
    .fill_valid (fill_valid), .fill_pair (fill_pair), .fill_row (fill_row), .fill_need (fill_need),
    .fill_data (fill_data), .fill_done (fill_done),
    .read_valid (read_valid), .read_pair (read_pair), .read_row (read_row), .read_ok (read_ok),
    .read_data (read_data), .read_waiting (1'b0), .rec_hold (rec_hold)
  );

  // Reference: the data each (pair, row, quarter) holds once every earlier write has landed.
  reg  [127:0] model [0:2047];
  reg  [127:0] pending_rec_data;
  reg  [10:0]  pending_rec_index;
  reg          pending_rec;
  reg  [511:0] expect_pipe [0:2];
  reg  [2:0]   expect_valid = 3'd0;
  integer errors = 0;
  integer reads = 0;
  integer fills = 0;
  integer records = 0;
  integer cycle = 0;
  integer i;
  integer q;
  reg  [3:0] taken_model;

  initial begin
    for (i = 0; i < 2048; i = i + 1) model[i] = 128'd0;
  end

  // Rows used are few, so that reads meet queued writes.
  function [7:0] pick_row(input integer r);
    pick_row = {5'd0, r[2:0]};
  endfunction

  wire [3:0] takes = {dut.g_slice[3].take, dut.g_slice[2].take, dut.g_slice[1].take, dut.g_slice[0].take};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      taken_model = 4'd0;
      pending_rec = 1'b0;
    end else begin
      // data check, two cycles after the issue register
      if (expect_valid[1]) begin
        reads = reads + 1;
        if (read_data !== expect_pipe[1]) begin
          errors = errors + 1;
          if (errors < 10) $display("FAIL cycle %0d: read data %h expected %h", cycle, read_data, expect_pipe[1]);
        end
      end

      // a read issued now sees records presented up to the cycle before and fills taken up to now
      if (fill_valid) begin
        for (q = 0; q < 4; q = q + 1) begin
          if (takes[q]) begin
            model[{fill_pair, q[1:0], fill_row}] = fill_data[128*q +: 128];
            taken_model[q] = 1'b1;
          end
        end
        if (fill_done) begin
          taken_model = 4'd0;
          fills = fills + 1;
        end
      end
      if (pending_rec) begin
        model[pending_rec_index] = pending_rec_data;
      end
      pending_rec = 1'b0;
      expect_valid = {expect_valid[1:0], read_valid};
      expect_pipe[2] = expect_pipe[1];
      expect_pipe[1] = expect_pipe[0];
      for (q = 0; q < 4; q = q + 1) begin
        expect_pipe[0][128*q +: 128] = model[{read_pair, q[1:0], read_row}];
      end
      if (rec_valid) begin
        pending_rec = 1'b1;
        pending_rec_index = {rec_pair, rec_quarter, rec_row};
        pending_rec_data = rec_data;
        records = records + 1;
      end
    end
  end

  // STIMULUS
  always @(posedge clk) begin
    if (!rst) begin
      rec_valid <= ($random & 3) != 0;
      rec_pair <= $random;
      rec_quarter <= $random;
      rec_row <= pick_row($random);
      rec_data <= {$random, $random, $random, $random};
      if (!fill_valid | fill_done) begin
        fill_valid <= ($random & 7) == 0;
        fill_pair <= $random;
        fill_row <= pick_row($random);
        fill_need <= $random;
        for (i = 0; i < 16; i = i + 1) fill_data[32*i +: 32] <= $random;
      end else if ($random & 1) begin
        fill_need <= fill_need & $random;
      end
      read_row <= pick_row($random);
    end
  end

  // read decided on read_ok, registered as the link's issue register does
  reg next_pair;
  always @(negedge clk) begin
    next_pair = $random;
  end
  always @(posedge clk) begin
    if (!rst) begin
      read_valid <= (($random & 1) != 0) & read_ok[next_pair];
      read_pair <= next_pair;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (20000) @(posedge clk);
    $display("merge smoke: %0d records, %0d fills, %0d reads, %0d errors", records, fills, reads, errors);
    if (errors != 0) $fatal(1, "merge smoke failed");
    $finish;
  end

endmodule
