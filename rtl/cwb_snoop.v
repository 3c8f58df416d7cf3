// Snoop engine with pin registers, conflict check copies, a two-entry queue and response registers.
module cwb_snoop #(
  parameter TRACKER_ENTRIES = 24
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    core_ready,

  // SNOOP PINS
  input  wire                    snp_req_valid,
  output wire                    snp_req_ready,
  input  wire [1:0]              snp_req_opcode,   // every opcode is taken as SnpInv
  input  wire [41:0]             snp_req_line,
  input  wire [6:0]              snp_req_id,
  output reg                     snp_rsp_valid,
  input  wire                    snp_rsp_ready,
  output reg  [1:0]              snp_rsp_opcode,
  output reg  [6:0]              snp_rsp_id,

  // CONFLICT CHECK
  output wire [((TRACKER_ENTRIES+7)/8)*42-1:0] check_line,   // a copy for each group of eight entries
  input  wire                    check_wait,       // the line waits for its fill

  // PIPELINE HEAD
  output wire                    head_valid,
  output wire [41:0]             head_line,
  output wire [6:0]              head_id,
  input  wire                    head_take,

  // ANSWER FROM P4
  input  wire                    answer_valid,
  input  wire                    answer_forward,   // RspIFwdM, with a line read
  input  wire [6:0]              answer_id,

  // SNOOP READ QUEUE OF THE LINK
  input  wire                    read_start,

  output wire                    ev_snoop
);

  localparam CHECK_LINES = (TRACKER_ENTRIES + 7) / 8;
  localparam [1:0] RSP_HIT_I = 2'd1;
  localparam [1:0] RSP_FWD_M = 2'd2;

  // PIN REGISTERS
  // The line is held once for each group of eight ownership entries, so that the check fans out
  // from several drivers, and synthesis must keep the copies. The snoop stays here while its line
  // has a GO whose fill is not yet queued, because the line is owned only after both.
  reg         pin_valid;
  reg  [6:0]  pin_id;
  reg  [41:0] pin_line [0:CHECK_LINES-1];
  wire        pin_take;
  wire        pin_move;
  wire        pin_valid_next;

  reg         snp_req_ready_q;

  // PORT READY
  // The ready flop is computed an edge ahead, so the synchronized reset masks it to keep the port
  // closed at the edge at which the reset first clears the logic behind it.
  assign snp_req_ready = snp_req_ready_q & ~rst;

  assign pin_take = snp_req_valid & snp_req_ready;
  assign pin_valid_next = pin_take | (pin_valid & ~pin_move);

  always @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      snp_req_ready_q <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      snp_req_ready_q <= core_ready & ~pin_valid_next;
    end
  end

  always @(posedge clk) begin
    if (pin_take) begin
      pin_id <= snp_req_id;
    end
  end

  genvar g;
  generate
    for (g = 0; g < CHECK_LINES; g = g + 1) begin : g_copy
      always @(posedge clk) begin
        if (pin_take) begin
          pin_line[g] <= snp_req_line;
        end
      end
      assign check_line[42*g+41:42*g] = pin_line[g];
    end
  endgenerate

  // SNOOP QUEUE
  reg  [1:0]  queue_count;
  reg  [41:0] queue_line [0:1];
  reg  [6:0]  queue_id   [0:1];
  wire        queue_pop;
  wire [1:0]  queue_slot;

  assign queue_pop = head_take;
  assign queue_slot = queue_count - {1'b0, queue_pop};
  assign pin_move = pin_valid & ~check_wait & (queue_slot != 2'd2);

  always @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_slot + {1'b0, pin_move};
    end
  end

  always @(posedge clk) begin
    if (pin_move & (queue_slot == 2'd0)) begin
      queue_line[0] <= pin_line[0];
      queue_id[0] <= pin_id;
    end else if (queue_pop) begin
      queue_line[0] <= queue_line[1];
      queue_id[0] <= queue_id[1];
    end
    if (pin_move & (queue_slot == 2'd1)) begin
      queue_line[1] <= pin_line[0];
      queue_id[1] <= pin_id;
    end
  end

  // ANSWER AND READ CREDITS
  // A snoop enters the pipeline only with a place for its answer here and a place for its line read
  // in the link's four-entry snoop read queue. The read place comes back when the read leaves that
  // queue, which can be long after the answer while link_wdata is stalled, or with an RspIHitI answer.
  reg  [2:0] answer_credit;
  reg  [2:0] read_credit;
  wire       rsp_sent;
  wire       hit_answer;

  assign rsp_sent = snp_rsp_valid & snp_rsp_ready;
  assign hit_answer = answer_valid & ~answer_forward;
  assign head_valid = (queue_count != 2'd0) & (answer_credit != 3'd0) & (read_credit != 3'd0);
  assign head_line = queue_line[0];
  assign head_id = queue_id[0];

  always @(posedge clk) begin
    if (rst) begin
      answer_credit <= 3'd4;
      read_credit <= 3'd4;
    end else begin
      answer_credit <= answer_credit - {2'b00, head_take} + {2'b00, rsp_sent};
      read_credit <= read_credit - {2'b00, head_take} + {2'b00, read_start} + {2'b00, hit_answer};
    end
  end

  // ANSWER QUEUE AND RESPONSE REGISTERS
  reg  [1:0] answer_count;
  reg  [7:0] answer_queue [0:2];
  wire       answer_pop;
  wire [1:0] answer_slot;
  wire       rsp_free;
  wire       direct;

  assign rsp_free = ~snp_rsp_valid | snp_rsp_ready;
  assign direct = rsp_free & (answer_count == 2'd0);
  assign answer_pop = rsp_free & (answer_count != 2'd0);
  assign answer_slot = answer_count - {1'b0, answer_pop};

  always @(posedge clk) begin
    if (rst) begin
      answer_count <= 2'd0;
    end else begin
      answer_count <= answer_slot + {1'b0, answer_valid & ~direct};
    end
  end

  genvar e;
  generate
    for (e = 0; e < 3; e = e + 1) begin : g_answer
      always @(posedge clk) begin
        if (answer_valid & ~direct & (answer_slot == e)) begin
          answer_queue[e] <= {answer_forward, answer_id};
        end else if (answer_pop & (e < 2)) begin
          answer_queue[e] <= answer_queue[(e < 2) ? e + 1 : e];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      snp_rsp_valid <= 1'b0;
      snp_rsp_opcode <= 2'd0;
      snp_rsp_id <= 7'd0;
    end else if (rsp_free) begin
      snp_rsp_valid <= answer_pop | answer_valid;
      if (answer_pop) begin
        snp_rsp_opcode <= answer_queue[0][7] ? RSP_FWD_M : RSP_HIT_I;
        snp_rsp_id <= answer_queue[0][6:0];
      end else if (answer_valid) begin
        snp_rsp_opcode <= answer_forward ? RSP_FWD_M : RSP_HIT_I;
        snp_rsp_id <= answer_id;
      end
    end
  end

  assign ev_snoop = rsp_sent;

endmodule
