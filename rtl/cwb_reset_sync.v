// Reset synchronizer that turns an asynchronous active-low reset into a synchronous active-high one.
module cwb_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_out
);

  // The flops carry the active-low level, so the raw pin feeds the first stage alone.
  wire rst_n_sync;

  cwb_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst_out = ~rst_n_sync;

endmodule
