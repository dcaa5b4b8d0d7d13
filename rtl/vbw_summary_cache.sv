// Summary cache: four banks of 256 records, a write buffer in front of them, and the bypass.
// New records wait in the buffer and drain into banks that are not being read, up to two a cycle
// (one into bank 0 or 1, one into bank 2 or 3), so a quad's record is visible from the buffer as
// soon as it is written. A quad reserves its entry before its lookup, so an insert always finds room.
module vbw_summary_cache
  import vbw_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lookup in Q2, record in the following cycle
  input  logic         read_valid,
  input  logic [9:0]   read_index,
  output record_t      read_record,

  // buffer entries
  input  logic         reserve,
  input  logic [2:0]   release_count,
  output logic         can_reserve,
  input  logic         insert_valid,
  input  logic [9:0]   insert_index,
  input  record_t      insert_record,
  output logic         buffer_empty,

  // miss unit port, used only while the pipeline is empty
  input  logic [3:0]   direct_enable,
  input  logic         direct_write,
  input  logic [7:0]   direct_addr,
  input  logic [127:0] direct_wdata,
  output logic [127:0] bank_rdata [4]
);

  // At one record-writing quad a cycle, five entries are always counted (the reservations of Q2
  // to Q5 and the record that drains), and the other five take records whose bank is being read.
  localparam int ENTRIES = 10;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0] entry_valid;
  logic [9:0]         entry_index [ENTRIES];
  record_t            entry_record [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;

  logic [ENTRIES-1:0] read_match;
  logic [ENTRIES-1:0] insert_match;
  logic               coalesce;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] insert_slot;
  logic               read_hit;
  record_t            read_hit_record;

  logic [ENTRIES-1:0] drained;
  logic [ENTRIES-1:0] pair_drained [2];
  logic [1:0]         drain_valid;
  record_t            drain_record [2];
  logic [9:0]         drain_index [2];
  logic [1:0]         drain_count;
  logic [3:0]         bank_read;

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_wdata [4];

  logic         hit_q;
  record_t      hit_record_q;
  logic [1:0]   bank_q;
  logic         lookup_clk;
  logic [COUNT_BITS-1:0] avail;

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] pick;
    pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (bits[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    return pick;
  endfunction

  // buffer search
  always_comb begin
    read_hit_record = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_match[i]   = entry_valid[i] && entry_index[i] == read_index;
      insert_match[i] = entry_valid[i] && entry_index[i] == insert_index;
      if (read_match[i]) begin
        read_hit_record = read_hit_record | entry_record[i];
      end
    end
    read_hit = |read_match;
  end

  // a record for an index already buffered replaces it, unless that entry drains in this cycle
  assign coalesce    = insert_valid && |(insert_match & ~drained);
  assign free_first  = first_one(~entry_valid);
  assign insert_slot = coalesce ? insert_match : free_first;

  // drain: one record into each bank pair, into a bank that is not read
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = read_valid && read_index[9:8] == 2'(b);
    end
    drained = '0;
    for (int pair = 0; pair < 2; pair++) begin
      logic [ENTRIES-1:0] candidates;
      for (int i = 0; i < ENTRIES; i++) begin
        candidates[i] = entry_valid[i] && entry_index[i][9] == 1'(pair) && !bank_read[entry_index[i][9:8]];
      end
      if (|direct_enable) begin
        candidates = '0;
      end
      pair_drained[pair] = first_one(candidates);
      drain_valid[pair] = |candidates;
      drain_record[pair] = '0;
      drain_index[pair] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (pair_drained[pair][i]) begin
          drain_record[pair] = drain_record[pair] | entry_record[i];
          drain_index[pair] = drain_index[pair] | entry_index[i];
        end
      end
      drained = drained | pair_drained[pair];
    end
    drain_count = 2'(drain_valid[0]) + 2'(drain_valid[1]);
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    vbw_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert_valid && insert_slot[i]),
      .test_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [9:0] index_q;
    record_t    record_q;

    always_ff @(posedge entry_clk[i]) begin
      index_q  <= insert_index;
      record_q <= insert_record;
    end

    assign entry_index[i]  = index_q;
    assign entry_record[i] = record_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~drained) | (insert_valid ? insert_slot : '0);
    end
  end

  // free entries: all less occupied and reserved
  always_ff @(posedge clk) begin
    if (rst) begin
      avail <= COUNT_BITS'(ENTRIES);
    end else begin
      avail <= COUNT_BITS'((COUNT_BITS + 1)'(avail) - (COUNT_BITS + 1)'(reserve)
                           + (COUNT_BITS + 1)'(release_count) + (COUNT_BITS + 1)'(coalesce)
                           + (COUNT_BITS + 1)'(drain_count));
    end
  end

  assign can_reserve  = avail != 0;
  assign buffer_empty = entry_valid == 0;

  // bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic drain_here;
      drain_here     = drain_valid[b / 2] && drain_index[b / 2][8] == 1'(b % 2);
      bank_enable[b] = direct_enable[b] || bank_read[b] || drain_here;
      if (|direct_enable) begin
        bank_write[b] = direct_write;
        bank_addr[b]  = direct_addr;
        bank_wdata[b] = direct_wdata;
      end else begin
        bank_write[b] = drain_here;
        bank_addr[b]  = bank_read[b] ? read_index[7:0] : drain_index[b / 2][7:0];
        bank_wdata[b] = drain_record[b / 2];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    vbw_sram_256x128 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (bank_enable[b]),
      .write   (bank_write[b]),
      .addr    (bank_addr[b]),
      .wdata   (bank_wdata[b]),
      .rdata   (bank_rdata[b])
    );
  end

  // lookup result for the following cycle
  vbw_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    hit_q        <= read_hit;
    hit_record_q <= read_hit_record;
    bank_q       <= read_index[9:8];
  end

  assign read_record = hit_q ? hit_record_q : record_t'(bank_rdata[bank_q]);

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
      assert (!(insert_valid && insert_slot == 0))
        else $error("write buffer insert without a free entry");
      assert (avail <= COUNT_BITS'(ENTRIES))
        else $error("write buffer reservations out of range");
      assert (!(read_valid && |direct_enable))
        else $error("lookup during a direct bank access");
    end
  end
`endif

endmodule
