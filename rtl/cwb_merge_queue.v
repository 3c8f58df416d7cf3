// One data macro with its write queue, macro input registers and read bypass.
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

  localparam DEPTH = 3;     // the admission terms below are written out for three entries

  // QUEUE STATE
  reg  [1:0]   count;
  reg  [1:0]   base;        // entries at the end of this cycle without the fill, set a cycle ahead
  wire [7:0]   row  [0:DEPTH-1];
  wire [127:0] data [0:DEPTH-1];

  // MACRO INPUT REGISTERS
  reg          ram_en;
  reg          ram_wr;
  reg  [7:0]   ram_addr;

  wire         write_now;
  wire         read_now;
  wire [1:0]   keep;        // entries left after this cycle's write
  wire [1:0]   count_next;

  assign write_now = ram_en & ram_wr;
  assign read_now = ram_en & ~ram_wr;
  assign keep = count - {1'b0, write_now};
  assign count_next = base + {1'b0, fill_in};

  // ADMISSION
  // Records are never refused, and one can arrive in every cycle, so a line read, which leaves one
  // cycle without a write, needs a free entry for the record of that cycle. Reads go first. A fill
  // is let in only if that entry stays free for a read decided in the same cycle, so neither test
  // depends on the other's outcome. Both tests are written out over the registered count, because
  // they lead into the line read arbiter and the tracker's fill lookup.
  assign read_ok = read_in ? ((base != 2'd3) & ~((base == 2'd2) & rec_next))
                           : ~((base == 2'd3) & rec_next);
  assign fill_ok = (base == 2'd0)
                   | ((base == 2'd1) & ~(read_in & rec_next))
                   | ((base == 2'd2) & ~read_in & ~rec_next);

  // ENTRY LOADS
  // Entry 0 is the head, which the macro writes, and the queue moves up by one with every macro
  // write. The fill is older than a record enqueued in the same cycle, so it goes first.
  wire         append;
  wire         both;

  assign append = fill_in | rec_in;
  assign both = fill_in & rec_in;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      reg  [7:0]   entry_row;
      reg  [127:0] entry_data;
      wire         shift;
      wire         first;
      wire         second;
      wire         load;
      wire [7:0]   new_row;
      wire [127:0] new_data;
      wire         gclk;

      assign shift = write_now & (keep > e);
      assign first = append & (keep == e);
      assign second = both & (keep + 2'd1 == e);
      assign load = shift | first | second;
      assign new_row = (first & fill_in) ? fill_row : rec_row;
      assign new_data = (first & fill_in) ? fill_data : rec_data;

      cwb_icg u_icg (
        .clk     (clk),
        .en      (load),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      if (e < DEPTH - 1) begin : g_next
        always @(posedge gclk) begin
          entry_row <= shift ? row[e + 1] : new_row;
          entry_data <= shift ? data[e + 1] : new_data;
        end
      end else begin : g_last
        always @(posedge gclk) begin
          entry_row <= new_row;
          entry_data <= new_data;
        end
      end

      assign row[e] = entry_row;
      assign data[e] = entry_data;
    end
  endgenerate

  // CONTROL
  wire [7:0] head_row_next;
  wire       next_write;

  assign head_row_next = (keep == 2'd0) ? (fill_in ? fill_row : rec_row)
                                        : (write_now ? row[1] : row[0]);
  assign next_write = ~read_in & (count_next != 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      base <= 2'd0;
      ram_en <= 1'b0;
      ram_wr <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      count <= count_next;
      base <= count_next - {1'b0, next_write} + {1'b0, rec_next};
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
    .wr_data (data[0]),
    .rd_data (ram_data)
  );

  // READ BYPASS
  // The newest queued write to the row wins over the macro. Entries queued before the read are
  // still in place when its data leaves the macro, because the queue does not move in a read cycle
  // and appends only behind them.
  reg  [DEPTH-1:0] newest;
  reg  [DEPTH-1:0] bypass;
  reg  [127:0]     queued;
  integer          i;

  always @(*) begin
    newest = {DEPTH{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1) begin
      if ((count > i[1:0]) && (row[i] == ram_addr)) begin
        newest = {DEPTH{1'b0}};
        newest[i] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bypass <= {DEPTH{1'b0}};
    end else begin
      bypass <= read_now ? newest : {DEPTH{1'b0}};
    end
  end

  always @(*) begin
    queued = 128'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      queued = queued | (data[i] & {128{bypass[i]}});
    end
  end

  assign read_data = (bypass != {DEPTH{1'b0}}) ? queued : ram_data;

endmodule
