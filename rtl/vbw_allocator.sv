// Refinement entry allocator: free map with a one-cycle lowest-free pick, and the owner table
module vbw_allocator (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // pick and take
  output logic [7:0] pick_entry,
  output logic       any_free,
  output logic       two_free,
  input  logic       take,
  input  logic [9:0] take_owner,

  // return
  input  logic       give_back,
  input  logic [7:0] give_back_entry,
  input  logic       give_back_all,

  // owner lookup for evictions
  input  logic [7:0] owner_entry,
  output logic [9:0] owner_index,

  output logic [8:0] entries_used
);

  logic [255:0] free_map;
  logic [255:0] take_bit;
  logic [255:0] give_back_bit;
  logic         tree_valid [9][256];
  logic [7:0]   tree_index [9][256];

  logic [9:0]   owner [256];
  logic [255:0] owner_clk;
  logic         owner_write;
  logic [7:0]   owner_write_entry;
  logic [9:0]   owner_write_index;

  // lowest free entry, a binary tree of eight levels
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      tree_valid[0][i] = free_map[i];
      tree_index[0][i] = 8'(i);
    end
    for (int level = 1; level <= 8; level++) begin
      for (int i = 0; i < 256; i++) begin
        if (i < (256 >> level)) begin
          tree_valid[level][i] = tree_valid[level-1][2*i] || tree_valid[level-1][2*i+1];
          tree_index[level][i] = tree_valid[level-1][2*i] ? tree_index[level-1][2*i]
                                                          : tree_index[level-1][2*i+1];
        end else begin
          tree_valid[level][i] = 1'b0;
          tree_index[level][i] = '0;
        end
      end
    end
  end

  assign pick_entry = tree_index[8][0];

  // free map and count
  assign take_bit      = take ? 256'(1) << pick_entry : '0;
  assign give_back_bit = give_back ? 256'(1) << give_back_entry : '0;

  always_ff @(posedge clk) begin
    if (rst || give_back_all) begin
      free_map     <= '1;
      entries_used <= '0;
    end else begin
      free_map     <= (free_map & ~take_bit) | give_back_bit;
      entries_used <= entries_used + 9'(take) - 9'(give_back);
    end
  end

  assign any_free = entries_used != 9'd256;
  assign two_free = entries_used < 9'd255;

  // owner table, written one cycle after the take
  always_ff @(posedge clk) begin
    if (rst) begin
      owner_write <= 1'b0;
    end else begin
      owner_write <= take;
    end
    owner_write_entry <= pick_entry;
    owner_write_index <= take_owner;
  end

  for (genvar e = 0; e < 256; e++) begin : g_owner
    vbw_clock_gate u_gate (
      .clk       (clk),
      .enable    (owner_write && owner_write_entry == 8'(e)),
      .test_en   (scan_en),
      .gated_clk (owner_clk[e])
    );

    logic [9:0] owner_q;

    always_ff @(posedge owner_clk[e]) begin
      owner_q <= owner_write_index;
    end

    assign owner[e] = owner_q;
  end

  assign owner_index = owner[owner_entry];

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
      assert (!(take && !free_map[pick_entry]))
        else $error("entry taken while none is free");
      assert (!(give_back && free_map[give_back_entry]))
        else $error("free entry given back");
      assert (!(take && give_back))
        else $error("take and give back in one cycle");
    end
  end
`endif

endmodule
