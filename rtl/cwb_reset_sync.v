// Reset synchronizer that turns an asynchronous active-low reset into a synchronous active-high one.
module cwb_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_out,           // clears the port handshake flops
  output reg  rst_delayed_out    // one cycle later, clears the logic behind the ports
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

  // LOGIC RESET
  // The logic enters reset one edge after the ready and valid flops at the ports have cleared, so no
  // port takes a transfer at an edge where the logic behind it is held in reset. This stage samples a
  // synchronized signal, so it may be copied by region.
  always @(posedge clk) begin
    rst_delayed_out <= rst_out;
  end

endmodule
