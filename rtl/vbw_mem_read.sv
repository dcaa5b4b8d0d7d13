// Read half of the memory arbiter and the AXI4 AR and R channels
//
// A slice whose buffer head is a read is picked round robin, and in the next cycle its beat is
// taken into the address stage and leaves the buffer. Every
// slice has at most one read outstanding, so one address per slice is kept, for the record half
// that address bit 4 selects and for ERROR_ADDR. R beats are registered at the pins and handed to
// the slice's read splitter by RID.
module vbw_mem_read (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,

  // Request buffer heads
  input  logic [7:0]        head_valid,
  input  logic [7:0]        head_write,
  input  logic [7:0][26:0]  head_addr,
  output logic [7:0]        pop,

  input  logic [39:4]       summary_base,
  input  logic [39:7]       refine_base,

  // AXI4 read channels
  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [3:0]        axi_arid,
  output logic [39:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [3:0]        axi_rid,
  input  logic [255:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,

  // Beats to the read splitters
  output logic [7:0]        beat_valid,
  output logic              beat_row,
  output logic [7:0]        beat_upper,
  output logic              beat_last,
  output logic [255:0]      beat_data,

  output logic              error,
  output logic [39:4]       error_addr
);

  logic [7:0]       candidate;
  logic [7:0]       above;
  logic [7:0]       first_above;
  logic [7:0]       first_any;
  logic [7:0]       priority_mask;
  logic [7:0]       grant;
  logic [7:0]       selected;
  logic             taking;
  logic [2:0]       take_slice;
  logic [26:0]      take_addr;

  logic             issue_valid;
  logic [3:0]       issue_id;
  logic [39:4]      issue_base;
  logic [28:0]      issue_offset;
  logic             sum_valid;
  logic             sum_load;
  logic [3:0]       sum_id;
  logic [39:4]      sum_addr;
  logic             ar_load;
  logic             ar_valid;

  logic [7:0][39:4] read_addr;

  logic             r_valid;
  logic [3:0]       r_id;
  logic [1:0]       r_resp;

  // Grant
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      candidate[s] = head_valid[s] & ~head_write[s];
      above[s] = candidate[s] & priority_mask[s];
    end
    for (int s = 0; s < 8; s++) begin
      first_above[s] = above[s] & ((above & ((8'd1 << s) - 8'd1)) == 8'd0);
      first_any[s] = candidate[s] & ((candidate & ((8'd1 << s) - 8'd1)) == 8'd0);
    end
    grant = (issue_valid | taking) ? 8'd0 : ((above != 8'd0) ? first_above : first_any);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else begin
      selected <= grant;
    end
  end

  // The mask holds the slices above the last one picked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (grant != 8'd0) begin
      for (int s = 0; s < 8; s++) begin
        priority_mask[s] <= (grant & ((8'd1 << s) - 8'd1)) != 8'd0;
      end
    end
  end

  // Take
  always_comb begin
    taking = selected != 8'd0;
    take_slice = '0;
    take_addr = '0;
    for (int s = 0; s < 8; s++) begin
      take_slice = take_slice | ({3{selected[s]}} & 3'(s));
      take_addr = take_addr | ({27{selected[s]}} & head_addr[s]);
    end
  end

  assign pop = selected;

  // Address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      issue_valid <= taking | (issue_valid & ~sum_load);
      sum_valid   <= sum_load | (sum_valid & ~ar_load);
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      issue_id     <= {take_slice, take_addr[26]};
      issue_base   <= take_addr[26] ? {refine_base, 3'b000} : summary_base;
      issue_offset <= take_addr[26] ? {take_addr[25:0], 3'b000} : {3'b000, take_addr[25:0]};
    end
  end

  assign sum_load = issue_valid & (~sum_valid | ar_load);

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum_id   <= issue_id;
      sum_addr <= issue_base + {7'd0, issue_offset};
    end
  end

  assign ar_load = sum_valid & ~ar_valid;

  // AR channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  assign axi_arvalid = ar_valid & rst_pin_n;

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_arid   <= sum_id;
      axi_araddr <= {sum_addr, 4'h0};
      axi_arlen  <= sum_id[0] ? 8'd3 : 8'd0;
    end
  end

  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (ar_load && sum_id[3:1] == 3'(s)) begin
        read_addr[s] <= sum_addr;
      end
    end
  end

  // R channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      r_valid    <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      r_valid    <= axi_rvalid & axi_rready;
    end
  end

  // The R pin registers take every cycle. A clock gate enabled by axi_rvalid would leave the
  // port path its clock's lead over the registers, which the 50% input budget cannot pay.
  always_ff @(posedge clk) begin
    r_id      <= axi_rid;
    r_resp    <= axi_rresp;
    beat_last <= axi_rlast;
    beat_data <= axi_rdata;
  end

  always_comb begin
    beat_valid = '0;
    beat_valid[r_id[3:1]] = r_valid;
    for (int s = 0; s < 8; s++) begin
      beat_upper[s] = read_addr[s][4];
    end
  end

  assign beat_row = r_id[0];
  assign error = r_valid & (r_resp != 2'b00);
  assign error_addr = read_addr[r_id[3:1]];

endmodule
