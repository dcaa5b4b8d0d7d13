// One slice of the visibility buffer writer: quads in, summary and refinement caches, memory link out.
// Quads leave the input FIFO into the range tree, then run Q1 to Q5 against the summary cache, and
// quads that touch per-sample data hand a row operation to the refinement cache in an even cycle.
// A miss at Q4 empties Q1 to Q4, the miss unit serves it once the rest has drained, and those quads
// then come again from the replay buffer.
module vbw_slice
  import vbw_slice_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,
  input  logic         quad_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [175:0] quad_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         quad_credit,
  output logic         mem_req_valid,
  output logic         mem_req_write,
  output logic [26:0]  mem_req_addr,
  output logic [127:0] mem_req_data,
  output logic         mem_req_last,
  input  logic         mem_req_credit,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_data,
  input  logic         mem_rsp_last,
  input  logic         mem_rsp_wdone,
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [4:0]   reg_req_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  reg_req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,
  input  logic         exp_in_valid,
  input  logic [511:0] exp_in_data,
  output logic         exp_out_valid,
  output logic [511:0] exp_out_data
);

  if (LANES != 8 && LANES != 16) begin : g_lanes_check
    $error("vbw_slice: LANES must be 8 or 16");
  end

  localparam bit HALF = LANES == 8;

  // x and y bits 15:13 and command bits 31:2 are ignored

  // the flow stitches the scan chains
  assign scan_out = '0;

  // port registers
  logic         rst_n_q;
  logic         rst;
  logic         quad_valid_q;
  logic [QUAD_BITS-1:0] quad_data_q;
  logic         mem_req_credit_q;
  logic         mem_rsp_valid_q;
  logic [127:0] mem_rsp_data_q;
  logic         mem_rsp_last_q;
  logic         mem_rsp_wdone_q;
  logic         reg_req_valid_q;
  logic         reg_req_write_q;
  logic [4:0]   reg_req_addr_q;
  logic [1:0]   reg_req_wdata_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  assign rst = !rst_n_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      quad_valid_q     <= 1'b0;
      mem_req_credit_q <= 1'b0;
      mem_rsp_valid_q  <= 1'b0;
      mem_rsp_wdone_q  <= 1'b0;
      reg_req_valid_q  <= 1'b0;
    end else begin
      quad_valid_q     <= quad_valid;
      mem_req_credit_q <= mem_req_credit;
      mem_rsp_valid_q  <= mem_rsp_valid;
      mem_rsp_wdone_q  <= mem_rsp_wdone;
      reg_req_valid_q  <= reg_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    quad_data_q     <= {quad_data[175:32], block_key(quad_data[12:0], quad_data[28:16])};
    mem_rsp_data_q  <= mem_rsp_data;
    mem_rsp_last_q  <= mem_rsp_last;
    reg_req_write_q <= reg_req_write;
    reg_req_addr_q  <= reg_req_addr;
    reg_req_wdata_q <= reg_req_wdata[1:0];
  end

  // row slot parity: row reads go in even cycles only
  logic even_cycle;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      even_cycle <= 1'b1;
    end else begin
      even_cycle <= !even_cycle;
    end
  end

  // unit connections
  logic                 fifo_head_valid;
  logic [QUAD_BITS-1:0] fifo_head_quad;
  logic                 fifo_popped;
  logic                 fifo_empty;
  logic                 range_in_ready;
  logic                 range_valid;
  logic [WORK_BITS-1:0] range_work;
  logic                 range_take;
  logic                 range_busy;
  logic                 q1_ready;
  logic                 q1_load;
  logic [WORK_BITS-1:0] q1_source;
  logic                 replay_empty;

  logic                 wbuf_can_reserve;
  logic                 wbuf_empty;
  logic [2:0]           wbuf_release;
  record_t              lookup_record;
  logic [127:0]         bank_rdata [4];
  logic [3:0]           mu_bank_enable;
  logic                 mu_bank_write;
  logic [7:0]           mu_bank_addr;
  logic [127:0]         mu_bank_wdata;

  logic                 refine_busy;
  logic [127:0]         macro_rdata [8];
  logic [7:0]           mu_row_enable;
  logic                 mu_row_write;
  logic [7:0]           mu_row_addr;
  logic [127:0]         mu_row_wdata;

  logic [7:0]           pick_entry;
  logic                 any_free;
  logic                 two_free;
  logic                 alloc_take;
  logic [9:0]           alloc_take_owner;
  logic                 alloc_give_back;
  logic [7:0]           alloc_give_back_entry;
  logic [7:0]           owner_entry;
  logic [9:0]           owner_index;
  logic [8:0]           entries_used;

  logic                 mu_busy;
  logic                 mu_clearing;
  logic                 mu_serving_miss;
  logic                 mu_serving_command;
  logic                 mu_quiet;
  logic                 mu_take;
  logic [9:0]           mu_take_owner;
  logic                 mu_give_back;
  logic [7:0]           mu_give_back_entry;
  logic                 mu_give_back_all;
  logic                 mu_count_fill;
  logic                 mu_count_eviction;
  logic                 command_start;
  logic                 command_invalidate;
  logic                 command_done;

  logic                 pipe_empty;
  logic                 pipe_busy;

  // pipeline stages
  logic                 hold;
  logic                 flush;
  logic                 track_wait;

  logic                 q1_valid;
  logic [WORK_BITS-1:0] q1_work;
  logic [9:0]           q1_index;
  logic                 q1_advance;
  logic                 q1_clk;

  logic                 q2_valid;
  logic [WORK_BITS-1:0] q2_work;
  logic [9:0]           q2_index;
  logic                 q2_clk;

  logic                 q3_valid;
  logic [WORK_BITS-1:0] q3_work;
  logic [9:0]           q3_index;
  logic                 q3_fresh;
  record_t              q3_held;
  record_t              q3_record;
  logic                 q3_clk;
  logic                 q3_held_clk;

  logic                 q4_valid;
  logic [WORK_BITS-1:0] q4_work;
  record_t              q4_record;
  logic [9:0]           q4_index;
  logic [15:0]          q4_tag;
  logic [31:0]          q4_qmin;
  logic [31:0]          q4_qmax;
  logic                 q4_clk;
  logic                 q4_tag_hit;
  logic                 q4_uniform;
  logic                 q4_refined;
  logic                 q4_behind;
  logic                 q4_front_of_max;
  logic                 q4_front_of_min;
  logic                 q4_lower_min;
  logic                 q4_full;
  logic                 q4_entry_ok;
  logic                 q4_allocate;
  logic                 q4_maybe_miss;
  logic                 q4_leave;

  logic                 q5_valid;
  logic [WORK_BITS-1:0] q5_work;
  record_t              q5_record;
  logic [9:0]           q5_index;
  logic [31:0]          q5_qmin;
  logic [31:0]          q5_qmax;
  logic [31:0]          q5_prim;
  logic                 q5_reject;
  logic                 q5_rewrite;
  logic                 q5_allocate;
  logic                 q5_collapse;
  logic                 q5_per_sample;
  logic                 q5_lower_min;
  logic                 q5_phase;
  logic [7:0]           q5_entry;
  logic [7:0]           q5_entry_now;
  logic                 q5_row;
  logic                 q5_issue;
  logic                 q5_take;
  logic                 q5_leave;
  record_t              q5_new_record;
  logic                 q5_clk;

  // Q0: input FIFO, credits and replay buffer
  vbw_quad_in u_quad_in (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (quad_valid_q),
    .in_quad       (quad_data_q),
    .credit_enable (!mu_clearing),
    .credit        (quad_credit),
    .pop_ready     (range_in_ready && !mu_serving_command),
    .head_valid    (fifo_head_valid),
    .head_quad     (fifo_head_quad),
    .popped        (fifo_popped),
    .fifo_empty    (fifo_empty),
    .range_valid   (range_valid),
    .range_work    (range_work),
    .range_take    (range_take),
    .q1_ready      (q1_ready),
    .q1_load       (q1_load),
    .q1_work       (q1_source),
    .retire        (q4_leave),
    .rewind        (flush),
    .replay_empty  (replay_empty)
  );

  // P1 to P6: covered depth range
  vbw_range_tree #(
    .LANES (LANES)
  ) u_range_tree (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (fifo_head_valid && !mu_serving_command),
    .in_quad   (fifo_head_quad),
    .in_ready  (range_in_ready),
    .out_valid (range_valid),
    .out_work  (range_work),
    .out_take  (range_take),
    .busy      (range_busy)
  );

  // Q5 hold: a row quad waits for an even cycle, and with 8 lanes for its second half too
  assign q5_row   = q5_allocate || q5_per_sample;
  assign q5_issue = q5_valid && q5_row && even_cycle;
  assign q5_leave = q5_valid && (!q5_row || (even_cycle && (!HALF || q5_phase)));
  assign hold     = q5_valid && !q5_leave;

  // Q1: ordering and write buffer reservation
  assign q1_index = q1_work[INDEX_LSB +: 10];
  assign q2_index = q2_work[INDEX_LSB +: 10];
  assign q3_index = q3_work[INDEX_LSB +: 10];
  assign q4_index = q4_work[INDEX_LSB +: 10];
  assign q5_index = q5_work[INDEX_LSB +: 10];

  vbw_order_tracker u_order_tracker (
    .probe_valid (q1_valid),
    .probe_index (q1_index),
    .stage_valid ({q4_valid, q3_valid, q2_valid}),
    .stage_index ('{q2_index, q3_index, q4_index}),
    .wait_older  (track_wait)
  );

  // a possible miss at Q4 keeps Q1 in place, so a flush never meets a fifth quad in the replay buffer
  assign q1_advance = q1_valid && !hold && !track_wait && wbuf_can_reserve && !q4_maybe_miss;
  assign q1_ready   = (!q1_valid || q1_advance) && !mu_busy;

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      q1_valid <= 1'b0;
    end else begin
      q1_valid <= q1_load || (q1_valid && !q1_advance);
    end
  end

  vbw_clock_gate u_q1_gate (
    .clk       (core_clk),
    .enable    (q1_load),
    .test_en   (scan_en),
    .gated_clk (q1_clk)
  );

  always_ff @(posedge q1_clk) begin
    q1_work <= q1_source;
  end

  // Q2 to Q4 valid bits
  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      q4_valid <= 1'b0;
    end else if (!hold) begin
      q2_valid <= q1_advance;
      q3_valid <= q2_valid;
      q4_valid <= q3_valid;
    end
  end

  // Q2: bank read and buffer lookup, repeated in every hold cycle
  vbw_clock_gate u_q2_gate (
    .clk       (core_clk),
    .enable    (!hold && q1_advance),
    .test_en   (scan_en),
    .gated_clk (q2_clk)
  );

  always_ff @(posedge q2_clk) begin
    q2_work <= q1_work;
  end

  // Q3: the bank's read data is valid only in the first cycle here, so a held quad keeps its own copy
  vbw_clock_gate u_q3_gate (
    .clk       (core_clk),
    .enable    (!hold && q2_valid),
    .test_en   (scan_en),
    .gated_clk (q3_clk)
  );

  always_ff @(posedge q3_clk) begin
    q3_work <= q2_work;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      q3_fresh <= 1'b0;
    end else begin
      q3_fresh <= !hold && q2_valid;
    end
  end

  vbw_clock_gate u_q3_held_gate (
    .clk       (core_clk),
    .enable    (q3_fresh),
    .test_en   (scan_en),
    .gated_clk (q3_held_clk)
  );

  always_ff @(posedge q3_held_clk) begin
    q3_held <= lookup_record;
  end

  assign q3_record = q3_fresh ? lookup_record : q3_held;

  // Q4: tag check and the range compares
  vbw_clock_gate u_q4_gate (
    .clk       (core_clk),
    .enable    (!hold && q3_valid),
    .test_en   (scan_en),
    .gated_clk (q4_clk)
  );

  always_ff @(posedge q4_clk) begin
    q4_work   <= q3_work;
    q4_record <= q3_record;
  end

  assign q4_tag  = q4_work[TAG_LSB +: 16];
  assign q4_qmin = q4_work[QMIN_LSB +: 32];
  assign q4_qmax = q4_work[QMAX_LSB +: 32];
  assign q4_full = q4_work[MASK_LSB +: 16] == 16'hFFFF;

  assign q4_uniform      = q4_record.state == STATE_UNIFORM;
  assign q4_refined      = q4_record.state == STATE_REFINED;
  assign q4_tag_hit      = q4_record.tag == q4_tag && (q4_uniform || q4_refined);
  assign q4_behind       = q4_qmin >= q4_record.max_depth;
  assign q4_front_of_max = q4_qmax < q4_record.max_depth;
  assign q4_front_of_min = q4_qmax < q4_record.min_depth;
  assign q4_lower_min    = q4_qmin < q4_record.min_depth;
  assign q4_allocate     = q4_uniform && !q4_behind && !(q4_full && q4_front_of_max);

  // an allocation must find an entry left after the pick that Q5 makes in this cycle
  assign q4_entry_ok   = two_free || (any_free && !q5_take);
  assign q4_maybe_miss = q4_valid && (!q4_tag_hit || (q4_uniform && !q4_entry_ok));
  assign flush         = q4_valid && !hold && (!q4_tag_hit || (q4_allocate && !q4_entry_ok));
  assign q4_leave      = q4_valid && !hold && !flush;

  // Q5: outcome
  always_ff @(posedge core_clk) begin
    if (rst) begin
      q5_valid <= 1'b0;
      q5_phase <= 1'b0;
    end else if (!hold) begin
      q5_valid <= q4_leave;
      q5_phase <= 1'b0;
    end else if (q5_issue) begin
      q5_phase <= 1'b1;
    end
  end

  vbw_clock_gate u_q5_gate (
    .clk       (core_clk),
    .enable    (!hold && q4_valid),
    .test_en   (scan_en),
    .gated_clk (q5_clk)
  );

  always_ff @(posedge q5_clk) begin
    q5_work       <= q4_work;
    q5_record     <= q4_record;
    q5_reject     <= q4_behind;
    q5_rewrite    <= q4_uniform && !q4_behind && q4_full && q4_front_of_max;
    q5_allocate   <= q4_allocate;
    q5_collapse   <= q4_refined && !q4_behind && q4_full && q4_front_of_min;
    q5_per_sample <= q4_refined && !q4_behind && !(q4_full && q4_front_of_min);
    q5_lower_min  <= q4_lower_min;
  end

  assign q5_qmin = q5_work[QMIN_LSB +: 32];
  assign q5_qmax = q5_work[QMAX_LSB +: 32];
  assign q5_prim = q5_work[PRIM_LSB +: 32];
  assign q5_take = q5_issue && q5_allocate && (!HALF || !q5_phase);

  // entry of the row operation; with 8 lanes the second half reuses the first half's pick
  always_comb begin
    if (HALF && q5_phase) begin
      q5_entry_now = q5_entry;
    end else if (q5_allocate) begin
      q5_entry_now = pick_entry;
    end else begin
      q5_entry_now = q5_record.ref_ptr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (q5_issue && !q5_phase) begin
      q5_entry <= q5_entry_now;
    end
  end

  always_comb begin
    q5_new_record       = q5_record;
    q5_new_record.zero  = '0;
    q5_new_record.tag   = q5_work[TAG_LSB +: 16];
    q5_new_record.dirty = 1'b1;
    if (q5_rewrite || q5_collapse) begin
      q5_new_record.state     = STATE_UNIFORM;
      q5_new_record.ref_ptr   = '0;
      q5_new_record.cover_id  = q5_prim;
      q5_new_record.max_depth = q5_qmax;
      q5_new_record.min_depth = q5_qmin;
    end else if (q5_allocate) begin
      q5_new_record.state     = STATE_REFINED;
      q5_new_record.ref_ptr   = q5_entry_now;
      q5_new_record.min_depth = q5_qmin;
    end else if (q5_lower_min) begin
      q5_new_record.min_depth = q5_qmin;
    end
  end

  assign wbuf_release = 3'(q5_leave && q5_reject)
                      + (flush ? 3'(q2_valid) + 3'(q3_valid) + 3'(q4_valid) : 3'd0);

  // summary cache
  vbw_summary_cache u_summary_cache (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_valid    (q2_valid),
    .read_index    (q2_index),
    .read_record   (lookup_record),
    .reserve       (q1_advance),
    .release_count (wbuf_release),
    .can_reserve   (wbuf_can_reserve),
    .insert_valid  (q5_leave && !q5_reject),
    .insert_index  (q5_index),
    .insert_record (q5_new_record),
    .buffer_empty  (wbuf_empty),
    .direct_enable (mu_bank_enable),
    .direct_write  (mu_bank_write),
    .direct_addr   (mu_bank_addr),
    .direct_wdata  (mu_bank_wdata),
    .bank_rdata    (bank_rdata)
  );

  // refinement cache and lanes
  vbw_refine_cache #(
    .LANES (LANES)
  ) u_refine_cache (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .issue_valid      (q5_issue),
    .issue_pass       (HALF && q5_phase),
    .issue_alloc      (q5_allocate),
    .issue_entry      (q5_entry_now),
    .issue_z0         (q5_work[Z0_LSB +: 32]),
    .issue_dzdx       (q5_work[DZDX_LSB +: 32]),
    .issue_dzdy       (q5_work[DZDY_LSB +: 32]),
    .issue_mask       (q5_work[MASK_LSB +: 16]),
    .issue_prim       (q5_prim),
    .issue_fill_depth (q5_record.max_depth),
    .issue_fill_id    (q5_record.cover_id),
    .busy             (refine_busy),
    .direct_enable    (mu_row_enable),
    .direct_write     (mu_row_write),
    .direct_addr      (mu_row_addr),
    .direct_wdata     (mu_row_wdata),
    .macro_rdata      (macro_rdata)
  );

  // allocator, shared by Q5 and the miss unit, which never run at once
  assign alloc_take            = q5_take || mu_take;
  assign alloc_take_owner      = mu_take ? mu_take_owner : q5_index;
  assign alloc_give_back       = (q5_leave && q5_collapse) || mu_give_back;
  assign alloc_give_back_entry = mu_give_back ? mu_give_back_entry : q5_record.ref_ptr;

  vbw_allocator u_allocator (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pick_entry      (pick_entry),
    .any_free        (any_free),
    .two_free        (two_free),
    .take            (alloc_take),
    .take_owner      (alloc_take_owner),
    .give_back       (alloc_give_back),
    .give_back_entry (alloc_give_back_entry),
    .give_back_all   (mu_give_back_all),
    .owner_entry     (owner_entry),
    .owner_index     (owner_index),
    .entries_used    (entries_used)
  );

  // miss unit
  assign mu_quiet   = !q5_valid && !refine_busy && wbuf_empty;
  assign pipe_empty = fifo_empty && !range_busy && replay_empty && !q1_valid && !q2_valid
                      && !q3_valid && !q4_valid && mu_quiet;
  assign pipe_busy  = !pipe_empty || mu_serving_miss;

  vbw_miss_unit u_miss_unit (
    .clk                (core_clk),
    .rst                (rst),
    .miss_start         (flush),
    .miss_need_entry    (q4_tag_hit),
    .miss_index         (q4_index),
    .miss_tag           (q4_tag),
    .command_start      (command_start),
    .command_invalidate (command_invalidate),
    .quiet              (mu_quiet),
    .busy               (mu_busy),
    .clearing           (mu_clearing),
    .serving_miss       (mu_serving_miss),
    .serving_command    (mu_serving_command),
    .command_done       (command_done),
    .count_fill         (mu_count_fill),
    .count_eviction     (mu_count_eviction),
    .bank_enable        (mu_bank_enable),
    .bank_write         (mu_bank_write),
    .bank_addr          (mu_bank_addr),
    .bank_wdata         (mu_bank_wdata),
    .bank_rdata         (bank_rdata),
    .row_enable         (mu_row_enable),
    .row_write          (mu_row_write),
    .row_addr           (mu_row_addr),
    .row_wdata          (mu_row_wdata),
    .row_rdata          (macro_rdata),
    .pick_entry         (pick_entry),
    .any_free           (any_free),
    .take               (mu_take),
    .take_owner         (mu_take_owner),
    .give_back          (mu_give_back),
    .give_back_entry    (mu_give_back_entry),
    .give_back_all      (mu_give_back_all),
    .owner_entry        (owner_entry),
    .owner_index        (owner_index),
    .mem_req_valid      (mem_req_valid),
    .mem_req_write      (mem_req_write),
    .mem_req_addr       (mem_req_addr),
    .mem_req_data       (mem_req_data),
    .mem_req_last       (mem_req_last),
    .mem_req_credit     (mem_req_credit_q),
    .mem_rsp_valid      (mem_rsp_valid_q),
    .mem_rsp_data       (mem_rsp_data_q),
    .mem_rsp_last       (mem_rsp_last_q),
    .mem_rsp_wdone      (mem_rsp_wdone_q)
  );

  // registers
  vbw_slice_regs u_regs (
    .clk                (core_clk),
    .rst                (rst),
    .req_valid          (reg_req_valid_q),
    .req_write          (reg_req_write_q),
    .req_addr           (reg_req_addr_q),
    .req_wdata          (reg_req_wdata_q),
    .rsp_valid          (reg_rsp_valid),
    .rsp_rdata          (reg_rsp_rdata),
    .count_quad         (fifo_popped),
    .count_reject       (q5_leave && q5_reject),
    .count_per_sample   (q5_leave && q5_per_sample),
    .count_allocation   (q5_leave && q5_allocate),
    .count_collapse     (q5_leave && q5_collapse),
    .count_miss         (mu_count_fill),
    .count_eviction     (mu_count_eviction),
    .entries_used       (entries_used),
    .clearing           (mu_clearing),
    .busy               (pipe_busy),
    .idle               (pipe_empty && !mu_busy),
    .command_start      (command_start),
    .command_invalidate (command_invalidate),
    .command_done       (command_done)
  );

  // export bus pass-through
  vbw_export_pipe u_export_pipe (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (exp_in_valid),
    .in_data   (exp_in_data),
    .out_valid (exp_out_valid),
    .out_data  (exp_out_data)
  );

  // checks
  // They start once the block has been held in reset for 8 cycles, since its registers and the
  // reset's own pipeline hold any value before that.
`ifndef SYNTHESIS
  logic [3:0] reset_cycles = '0;
  logic       checking = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst && checking) begin
      assert (!(q5_issue && !even_cycle))
        else $error("row operation in an odd cycle");
      assert (!(flush && hold))
        else $error("miss taken while the pipeline holds");
      assert (!(q1_load && mu_busy))
        else $error("quad entered Q1 while the miss unit is busy");
    end
  end
`endif

endmodule
