// Input FIFO with its credits, and the replay buffer in front of Q1.
// The FIFO returns a credit whenever a quad leaves it, once the summary clear after reset is done.
// The replay buffer keeps every quad from its entry into Q1 until it passes Q4; a miss at Q4
// rewinds the issue pointer to the oldest entry so those quads go through Q1 again in order.
module vbw_quad_in
  import vbw_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // quad link
  input  logic                 in_valid,
  input  logic [QUAD_BITS-1:0] in_quad,
  input  logic                 credit_enable,
  output logic                 credit,

  // FIFO head towards the range tree
  input  logic                 pop_ready,
  output logic                 head_valid,
  output logic [QUAD_BITS-1:0] head_quad,
  output logic                 popped,
  output logic                 fifo_empty,

  // range tree output and Q1
  input  logic                 range_valid,
  input  logic [WORK_BITS-1:0] range_work,
  output logic                 range_take,
  input  logic                 q1_ready,
  output logic                 q1_load,
  output logic [WORK_BITS-1:0] q1_work,
  input  logic                 retire,
  input  logic                 rewind,
  output logic                 replay_empty
);

  localparam int DEPTH = 16;

  logic [QUAD_BITS-1:0] fifo [DEPTH];
  logic [DEPTH-1:0]     fifo_clk;
  logic [4:0]           write_ptr;
  logic [4:0]           read_ptr;
  logic [4:0]           pending;
  logic                 fifo_write;

  logic [WORK_BITS-1:0] replay [4];
  logic [3:0]           replay_clk;
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [2:0]           issue;
  logic                 replaying;

  // FIFO
  assign fifo_write = in_valid && !rst;
  assign head_valid = write_ptr != read_ptr;
  assign fifo_empty = !head_valid;
  assign popped     = head_valid && pop_ready;
  assign head_quad  = fifo[read_ptr[3:0]];

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    vbw_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_write && write_ptr[3:0] == 4'(i)),
      .test_en   (scan_en),
      .gated_clk (fifo_clk[i])
    );

    logic [QUAD_BITS-1:0] entry;

    always_ff @(posedge fifo_clk[i]) begin
      entry <= in_quad;
    end

    assign fifo[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (popped) begin
        read_ptr <= read_ptr + 5'd1;
      end
    end
  end

  // credits: 16 owed from reset, one more per quad taken
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 5'd16;
      credit  <= 1'b0;
    end else begin
      credit  <= credit_enable && pending != 0;
      pending <= pending + 5'(popped) - 5'(credit_enable && pending != 0);
    end
  end

  // replay buffer and Q1 source
  assign replaying    = issue != tail;
  assign replay_empty = head == tail;
  assign q1_load      = q1_ready && (replaying || range_valid);
  assign range_take   = q1_ready && !replaying && range_valid;
  assign q1_work      = replaying ? replay[issue[1:0]] : range_work;

  for (genvar i = 0; i < 4; i++) begin : g_replay
    vbw_clock_gate u_gate (
      .clk       (clk),
      .enable    (range_take && tail[1:0] == 2'(i)),
      .test_en   (scan_en),
      .gated_clk (replay_clk[i])
    );

    logic [WORK_BITS-1:0] entry;

    always_ff @(posedge replay_clk[i]) begin
      entry <= range_work;
    end

    assign replay[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      issue <= '0;
    end else begin
      if (range_take) begin
        tail <= tail + 3'd1;
      end
      if (retire) begin
        head <= head + 3'd1;
      end
      if (rewind) begin
        issue <= head;
      end else if (q1_load) begin
        issue <= issue + 3'd1;
      end
    end
  end

  // checks
  // They start once the block has been held in reset for 8 cycles, since its registers and the
  // reset's own pipeline hold any value before that.
`ifndef SYNTHESIS
  logic [3:0] reset_cycles = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checking) begin
      assert (!(fifo_write && write_ptr[3:0] == read_ptr[3:0] && write_ptr[4] != read_ptr[4]))
        else $error("quad FIFO overflow");
      assert (3'(tail - head) <= 3'd4)
        else $error("replay buffer overflow");
      assert (!(retire && rewind))
        else $error("retire during rewind");
    end
  end
`endif

endmodule
