// Record bits of released lines whose ways other lines have taken, kept until each line returns.
module cwb_released_table #(
  parameter ENTRIES = 16
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // LOOKUP AT P2, RESULT AT P3
  input  wire [41:0] find_line,
  output reg  [3:0]  found_bits,
  input  wire        take,             // the line at P3 takes a way, so its entry is freed

  // NEW ENTRY FROM P3
  input  wire        keep,             // asserted only together with take
  input  wire [41:0] keep_line,
  input  wire [3:0]  keep_bits
);

  integer i;

  reg  [ENTRIES-1:0] valid;
  wire [41:0]        entry_line [0:ENTRIES-1];
  wire [3:0]         entry_bits [0:ENTRIES-1];
  reg  [ENTRIES-1:0] found;            // entry of the line at P3
  reg  [ENTRIES-1:0] match;
  reg  [ENTRIES-1:0] live;
  reg  [ENTRIES-1:0] shift;
  reg                held_ahead;
  reg  [ENTRIES-1:0] next_found;
  reg  [3:0]         next_bits;

  // AGE ORDER
  // Entry 0 is the newest. A new line enters there and moves every entry ahead of the first free one
  // down by one, so with no entry free the oldest drops out of the last. The entry that this cycle's
  // take frees counts as free; keep comes only with take, so the found flag alone marks it.
  always @(*) begin
    held_ahead = 1'b1;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      shift[i] = keep & held_ahead;
      held_ahead = held_ahead & valid[i] & ~found[i];
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else if (shift[i]) begin
        valid[i] <= 1'b1;
      end else if (take && found[i]) begin
        valid[i] <= 1'b0;
      end
    end
  end

  // LOOKUP
  // The line at P2 is matched against the table as it stands, and the match follows this cycle's
  // free and shift, so that P3 finds its entry without a compare of its own. A line that P3 moves
  // into the table in this cycle is taken from P3's inputs.
  always @(*) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      match[i] = valid[i] & (entry_line[i] == find_line);
      live[i] = match[i] & ~(take & found[i]);
    end

    next_bits = 4'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (live[i]) begin
        next_bits = next_bits | entry_bits[i];
      end
    end
    if (shift[ENTRIES-1] && live[ENTRIES-1]) begin
      next_bits = 4'd0;
    end

    next_found[0] = ~shift[0] & live[0];
    for (i = 1; i < ENTRIES; i = i + 1) begin
      next_found[i] = shift[i] ? live[i - 1] : live[i];
    end

    if (keep && keep_line == find_line) begin
      next_bits = keep_bits;
      next_found = {{(ENTRIES-1){1'b0}}, 1'b1};
    end
  end

  always @(posedge clk) begin
    found <= next_found;
    found_bits <= next_bits;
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
