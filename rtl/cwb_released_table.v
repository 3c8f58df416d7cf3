// Record bits of released lines whose ways other lines have taken, kept until each line returns.
module cwb_released_table #(
  parameter ENTRIES = 8
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // LOOKUP
  input  wire [41:0] find_line,
  output reg  [3:0]  find_bits,
  input  wire        take,             // the line takes a way, so its entry is freed

  // NEW ENTRY
  input  wire        keep,             // asserted only together with take
  input  wire [41:0] keep_line,
  input  wire [3:0]  keep_bits
);

  integer i;

  reg  [ENTRIES-1:0] valid;
  wire [41:0]        entry_line [0:ENTRIES-1];
  wire [3:0]         entry_bits [0:ENTRIES-1];
  reg  [ENTRIES-1:0] match;
  reg  [ENTRIES-1:0] shift;
  reg                held_ahead;

  // LOOKUP
  always @(*) begin
    find_bits = 4'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      match[i] = valid[i] & (entry_line[i] == find_line);
      if (match[i]) begin
        find_bits = find_bits | entry_bits[i];
      end
    end
  end

  // AGE ORDER
  // Entry 0 is the newest. A new line enters there and moves every entry ahead of the first free one
  // down by one, so with no entry free the oldest drops out of the last. The entry that this cycle's
  // take frees counts as free; keep comes only with take, so the match alone marks it, which keeps
  // the tag pipeline's decision out of the shift.
  always @(*) begin
    held_ahead = 1'b1;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      shift[i] = keep & held_ahead;
      held_ahead = held_ahead & valid[i] & ~match[i];
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else if (shift[i]) begin
        valid[i] <= 1'b1;
      end else if (take && match[i]) begin
        valid[i] <= 1'b0;
      end
    end
  end

  // ENTRIES
  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg  [41:0] line_reg;
      reg  [3:0]  bits_reg;
      wire        gclk;
      wire [41:0] line_in;
      wire [3:0]  bits_in;

      if (e == 0) begin : g_first
        assign line_in = keep_line;
        assign bits_in = keep_bits;
      end else begin : g_next
        assign line_in = entry_line[e - 1];
        assign bits_in = entry_bits[e - 1];
      end

      cwb_icg u_icg (
        .clk     (clk),
        .en      (shift[e]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        line_reg <= line_in;
        bits_reg <= bits_in;
      end

      assign entry_line[e] = line_reg;
      assign entry_bits[e] = bits_reg;
    end
  endgenerate

endmodule
