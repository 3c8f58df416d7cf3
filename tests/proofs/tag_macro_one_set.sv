// Tag macro model that keeps the word of one set only and reads free data for every other set.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // Both are left undriven and made free by the proof script; the miter ties them between the copies.
  wire [6:0]  tracked_set;
  wire [63:0] other_word;

  reg  [63:0] word;

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == tracked_set) ? word : other_word;
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in && waddr_in == tracked_set) begin
      word <= (word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
