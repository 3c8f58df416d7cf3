// One data macro with its two-entry write queue, macro input registers and read bypass.
module cwb_merge_queue (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // WRITES
  input  wire         rec_in,       // record enqueued at the end of this cycle
  input  wire [7:0]   rec_row,
  input  wire [127:0] rec_data,
  input  wire         rec_next,     // a record for this macro is enqueued next cycle
  input  wire         fill_in,      // fill quarter enqueued at the end of this cycle, ahead of rec_in
  input  wire [7:0]   fill_row,
  input  wire [127:0] fill_data,
  output wire         fill_ok,

  // READS
  input  wire         read_in,      // read issued now, the macro reads next cycle
  input  wire [7:0]   read_row,
  output wire         read_ok,      // a read decided now can be issued next cycle
  output wire [127:0] read_data     // two cycles after read_in
);

  // QUEUE STATE
  reg  [1:0]   count;
  reg  [7:0]   row0;
  reg  [7:0]   row1;
  reg  [127:0] data0;
  reg  [127:0] data1;

  // MACRO INPUT REGISTERS
  reg          ram_en;
  reg          ram_wr;
  reg  [7:0]   ram_addr;

  wire         write_now;
  wire         read_now;
  wire [1:0]   keep;        // entries left after this cycle's write
  wire [1:0]   base;        // entries at the end of this cycle without the fill
  wire [1:0]   count_next;

  assign write_now = ram_en & ram_wr;
  assign read_now = ram_en & ~ram_wr;
  assign keep = count - {1'b0, write_now};
  assign base = keep + {1'b0, rec_in};
  assign count_next = base + {1'b0, fill_in};

  // A read issued now leaves the next cycle without a write, so the queue must keep room for
  // the record that can arrive then.
  wire [1:0] next_keep;
  wire       next_write;

  assign fill_ok = read_in ? (base == 2'd0) : (base <= 2'd1);
  assign next_write = ~read_in & (count_next != 2'd0);
  assign next_keep = count_next - {1'b0, next_write};
  assign read_ok = ({1'b0, next_keep} + {2'b00, rec_next}) <= 3'd1;

  // ENTRY LOADS
  // The fill is older than a record enqueued in the same cycle, so it goes first.
  wire         load0;
  wire         load1;
  wire [7:0]   row0_next;
  wire [7:0]   row1_next;
  wire [127:0] data0_next;
  wire [127:0] data1_next;
  wire         append;

  assign append = fill_in | rec_in;
  assign load0 = ((keep == 2'd0) & append) | (write_now & (count == 2'd2));
  assign load1 = ((keep == 2'd0) & fill_in & rec_in) | ((keep == 2'd1) & append);

  assign row0_next = (keep != 2'd0) ? row1 : (fill_in ? fill_row : rec_row);
  assign data0_next = (keep != 2'd0) ? data1 : (fill_in ? fill_data : rec_data);
  assign row1_next = ((keep == 2'd1) & fill_in) ? fill_row : rec_row;
  assign data1_next = ((keep == 2'd1) & fill_in) ? fill_data : rec_data;

  wire gclk0;
  wire gclk1;

  cwb_icg u_icg0 (
    .clk     (clk),
    .en      (load0),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  cwb_icg u_icg1 (
    .clk     (clk),
    .en      (load1),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always @(posedge gclk0) begin
    row0 <= row0_next;
    data0 <= data0_next;
  end

  always @(posedge gclk1) begin
    row1 <= row1_next;
    data1 <= data1_next;
  end

  // CONTROL
  wire [7:0] head_row_next;

  assign head_row_next = load0 ? row0_next : row0;

  always @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ram_en <= 1'b0;
      ram_wr <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      count <= count_next;
      ram_en <= read_in | (count_next != 2'd0);
      ram_wr <= next_write;
      ram_addr <= read_in ? read_row : head_row_next;
    end
  end

  // MACRO
  wire [127:0] ram_data;

  cwb_data_ram u_ram (
    .clk     (clk),
    .en      (ram_en),
    .wr      (ram_wr),
    .addr    (ram_addr),
    .wr_data (data0),
    .rd_data (ram_data)
  );

  // READ BYPASS
  // Entries queued before the read are still in place when its data leaves the macro, because
  // the queue does not shift in a read cycle and appends only behind them.
  reg  [1:0] bypass;
  wire       hit0;
  wire       hit1;

  assign hit0 = (count != 2'd0) & (row0 == ram_addr);
  assign hit1 = (count == 2'd2) & (row1 == ram_addr);

  always @(posedge clk) begin
    if (rst) begin
      bypass <= 2'd0;
    end else begin
      bypass <= {read_now & hit1, read_now & hit0 & ~hit1};
    end
  end

  assign read_data = bypass[1] ? data1 : (bypass[0] ? data0 : ram_data);

endmodule
