// Data RAM of one quarter for two ways, a 256x128 single-port SRAM macro.
module cwb_data_ram (
  input  wire         clk,
  input  wire         en,
  input  wire         wr,
  input  wire [7:0]   addr,
  input  wire [127:0] wr_data,
  output wire [127:0] rd_data   // valid the cycle after a read
);

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (en),
    .we_in  (wr),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
