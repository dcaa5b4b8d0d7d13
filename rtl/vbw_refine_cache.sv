// Refinement cache: eight macros side by side holding 256 rows, the row registers and the lanes.
// A row operation reads its row in an even cycle, registers it one cycle later, merges in the lanes
// and writes the row back three cycles after the read, so writes always fall in odd cycles.
// With 8 lanes an operation covers half a row (macros 0 to 3 or 4 to 7) and a quad issues two of them.
module vbw_refine_cache
  import vbw_slice_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // row operation from Q5
  input  logic         issue_valid,
  input  logic         issue_pass,
  input  logic         issue_alloc,
  input  logic [7:0]   issue_entry,
  input  logic [31:0]  issue_z0,
  input  logic [31:0]  issue_dzdx,
  input  logic [31:0]  issue_dzdy,
  input  logic [15:0]  issue_mask,
  input  logic [31:0]  issue_prim,
  input  logic [31:0]  issue_fill_depth,
  input  logic [31:0]  issue_fill_id,
  output logic         busy,

  // miss unit port, used only while no row operation is in flight
  input  logic [7:0]   direct_enable,
  input  logic         direct_write,
  input  logic [7:0]   direct_addr,
  input  logic [127:0] direct_wdata,
  output logic [127:0] macro_rdata [8]
);

  localparam bit HALF = LANES == 8;

  terms_t       issue_terms;
  logic         r1_clk;
  logic         r2_clk;
  logic         r3_clk;

  logic         r1_valid;
  logic         r1_pass;
  logic         r1_alloc;
  logic [7:0]   r1_entry;
  logic [15:0]  r1_mask;
  logic [31:0]  r1_prim;
  logic [63:0]  r1_fill;
  terms_t       r1_terms;

  logic         r2_valid;
  logic         r2_pass;
  logic [7:0]   r2_entry;
  logic [31:0]  r2_prim;

  logic         r3_valid;
  logic         r3_pass;
  logic [7:0]   r3_entry;

  logic [63:0]  lane_row [LANES];
  logic [63:0]  lane_merged [LANES];

  logic [7:0]   row_read;
  logic [7:0]   row_write;
  logic [7:0]   macro_enable;
  logic [7:0]   macro_write;
  logic [7:0]   macro_addr [8];
  logic [127:0] macro_wdata [8];

  assign busy = r1_valid || r2_valid || r3_valid;

  vbw_plane_terms u_terms (
    .z0    (issue_z0),
    .dzdx  (issue_dzdx),
    .dzdy  (issue_dzdy),
    .terms (issue_terms)
  );

  // operation registers
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= issue_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  vbw_clock_gate u_r1_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .test_en   (scan_en),
    .gated_clk (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_pass  <= issue_pass;
    r1_alloc <= issue_alloc;
    r1_entry <= issue_entry;
    r1_mask  <= issue_mask;
    r1_prim  <= issue_prim;
    r1_fill  <= {issue_fill_id, issue_fill_depth};
    r1_terms <= issue_terms;
  end

  vbw_clock_gate u_r2_gate (
    .clk       (clk),
    .enable    (r1_valid),
    .test_en   (scan_en),
    .gated_clk (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_pass  <= r1_pass;
    r2_entry <= r1_entry;
    r2_prim  <= r1_prim;
  end

  vbw_clock_gate u_r3_gate (
    .clk       (clk),
    .enable    (r2_valid),
    .test_en   (scan_en),
    .gated_clk (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_pass  <= r2_pass;
    r3_entry <= r2_entry;
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (HALF) begin : g_half
      assign lane_row[l] = r1_pass ? macro_rdata[4 + l / 2][64 * (l % 2) +: 64]
                                   : macro_rdata[l / 2][64 * (l % 2) +: 64];
    end else begin : g_full
      assign lane_row[l] = macro_rdata[l / 2][64 * (l % 2) +: 64];
    end

    vbw_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .r1_valid      (r1_valid),
      .r1_pass       (r1_pass),
      .r1_terms      (r1_terms),
      .r1_mask       (r1_mask),
      .r1_alloc      (r1_alloc),
      .r1_row_sample (lane_row[l]),
      .r1_fill       (r1_fill),
      .r2_valid      (r2_valid),
      .r2_prim       (r2_prim),
      .merged        (lane_merged[l])
    );
  end

  // macro ports
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic in_pass_read;
    logic in_pass_write;

    assign in_pass_read  = !HALF || issue_pass == (m >= 4);
    assign in_pass_write = !HALF || r3_pass == (m >= 4);
    assign row_read[m]   = issue_valid && !issue_alloc && in_pass_read;
    assign row_write[m]  = r3_valid && in_pass_write;

    always_comb begin
      if (|direct_enable) begin
        macro_enable[m] = direct_enable[m];
        macro_write[m]  = direct_write;
        macro_addr[m]   = direct_addr;
        macro_wdata[m]  = direct_wdata;
      end else begin
        macro_enable[m] = row_read[m] || row_write[m];
        macro_write[m]  = row_write[m];
        macro_addr[m]   = row_write[m] ? r3_entry : issue_entry;
        macro_wdata[m]  = {lane_merged[(2 * m + 1) % LANES], lane_merged[(2 * m) % LANES]};
      end
    end

    vbw_sram_256x128 u_macro (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[m]),
      .write   (macro_write[m]),
      .addr    (macro_addr[m]),
      .wdata   (macro_wdata[m]),
      .rdata   (macro_rdata[m])
    );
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
      assert ((row_read & row_write) == 0)
        else $error("row read and write on one macro in one cycle");
      assert (!(|direct_enable && (issue_valid || busy)))
        else $error("direct row access while a row operation is in flight");
    end
  end
`endif

endmodule
