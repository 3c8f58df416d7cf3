// First-in first-out queue of tracker entry indices with its head in a register.
module cwb_index_fifo #(
  parameter DEPTH = 32
) (
  input  wire       clk,
  input  wire       rst,
  input  wire       push,
  input  wire [5:0] push_index,
  input  wire       pop,
  output wire       head_valid,
  output wire [5:0] head_index
);

  reg  [6:0] count;
  reg  [5:0] entry [0:DEPTH-1];
  wire [6:0] slot;

  // The queue never holds more than DEPTH, because each entry index is queued at most once.
  assign slot = count - {6'd0, pop};
  assign head_valid = count != 7'd0;
  assign head_index = entry[0];

  always @(posedge clk) begin
    if (rst) begin
      count <= 7'd0;
    end else begin
      count <= slot + {6'd0, push};
    end
  end

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      always @(posedge clk) begin
        if (push & (slot == e)) begin
          entry[e] <= push_index;
        end else if (pop & (e < DEPTH - 1)) begin
          entry[e] <= entry[(e < DEPTH - 1) ? e + 1 : e];
        end
      end
    end
  endgenerate

endmodule
