// Merge data path over eight data macros in four quarter slices.
module cwb_merge (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // RECORD WRITE FROM P4
  input  wire         rec_valid,
  input  wire         rec_pair,      // way bit 1
  input  wire [1:0]   rec_quarter,
  input  wire [7:0]   rec_row,       // {set, way bit 0}
  input  wire [127:0] rec_data,

  // FILL
  input  wire         fill_valid,
  input  wire         fill_pair,
  input  wire [7:0]   fill_row,
  input  wire [3:0]   fill_need,     // quarters the fill writes
  input  wire [511:0] fill_data,
  output wire         fill_done,     // every needed quarter is queued by the end of this cycle

  // LINE READ
  input  wire         read_valid,    // issue register of the link
  input  wire         read_pair,
  input  wire [7:0]   read_row,
  output wire [1:0]   read_ok,       // by pair
  output wire [511:0] read_data,     // two cycles after read_valid

  // RECORD HOLD
  input  wire         read_waiting,
  output reg          rec_hold
);

  wire [3:0] slice_done;
  wire [3:0] slice_ok0;
  wire [3:0] slice_ok1;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_slice

      // RECORD REGISTER OF THE SLICE
      reg         slice_rec_valid;
      reg         slice_rec_pair;
      reg [7:0]   slice_rec_row;
      reg [127:0] slice_rec_data;
      wire        rec_here;
      wire        rec_gclk;

      assign rec_here = rec_valid & (rec_quarter == q);

      cwb_icg u_icg_rec (
        .clk     (clk),
        .en      (rec_here),
        .scan_en (scan_en),
        .gclk    (rec_gclk)
      );

      always @(posedge rec_gclk) begin
        slice_rec_pair <= rec_pair;
        slice_rec_row <= rec_row;
        slice_rec_data <= rec_data;
      end

      always @(posedge clk) begin
        if (rst) begin
          slice_rec_valid <= 1'b0;
        end else begin
          slice_rec_valid <= rec_here;
        end
      end

      // FILL QUARTER
      reg  taken;
      wire need;
      wire take;
      wire [1:0] ok;

      assign need = fill_valid & fill_need[q] & ~taken;
      assign take = need & (fill_pair ? ok[1] : ok[0]);
      assign slice_done[q] = ~fill_need[q] | taken | take;

      always @(posedge clk) begin
        if (rst) begin
          taken <= 1'b0;
        end else begin
          taken <= (taken | take) & ~fill_done;
        end
      end

      // MACROS OF WAY PAIRS 0 AND 1
      reg  [1:0]   pair_delay;
      wire [127:0] pair_data0;
      wire [127:0] pair_data1;
      wire [1:0]   pair_read_ok;

      cwb_merge_queue u_queue0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .rec_in    (slice_rec_valid & ~slice_rec_pair),
        .rec_row   (slice_rec_row),
        .rec_data  (slice_rec_data),
        .rec_next  (rec_here & ~rec_pair),
        .fill_in   (take & ~fill_pair),
        .fill_row  (fill_row),
        .fill_data (fill_data[128*q+127:128*q]),
        .fill_ok   (ok[0]),
        .read_in   (read_valid & ~read_pair),
        .read_row  (read_row),
        .read_ok   (pair_read_ok[0]),
        .read_data (pair_data0)
      );

      cwb_merge_queue u_queue1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .rec_in    (slice_rec_valid & slice_rec_pair),
        .rec_row   (slice_rec_row),
        .rec_data  (slice_rec_data),
        .rec_next  (rec_here & rec_pair),
        .fill_in   (take & fill_pair),
        .fill_row  (fill_row),
        .fill_data (fill_data[128*q+127:128*q]),
        .fill_ok   (ok[1]),
        .read_in   (read_valid & read_pair),
        .read_row  (read_row),
        .read_ok   (pair_read_ok[1]),
        .read_data (pair_data1)
      );

      assign slice_ok0[q] = pair_read_ok[0];
      assign slice_ok1[q] = pair_read_ok[1];

      always @(posedge clk) begin
        pair_delay <= {pair_delay[0], read_pair};
      end

      // 2:1 READ MUX
      assign read_data[128*q+127:128*q] = pair_delay[1] ? pair_data1 : pair_data0;
    end
  endgenerate

  assign fill_done = fill_valid & (&slice_done);
  assign read_ok = {&slice_ok1, &slice_ok0};

  // RECORD HOLD
  // A fill or a line read refused for four cycles in a row stops new records at the head, so that
  // a stream of records to one macro cannot keep its queue full. Shorter waits are normal where a
  // lap's fills meet a burst of line reads on one macro, and the head must not stop for them.
  reg  [1:0] refused;       // cycles in a row with a fill or a read refused, up to 3
  wire       starved;

  assign starved = (fill_valid & ~fill_done) | read_waiting;

  always @(posedge clk) begin
    if (rst) begin
      refused <= 2'd0;
      rec_hold <= 1'b0;
    end else begin
      refused <= starved ? ((refused == 2'd3) ? refused : refused + 2'd1) : 2'd0;
      rec_hold <= starved & (refused == 2'd3);
    end
  end

endmodule
