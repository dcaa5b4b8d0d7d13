// Write half of the memory arbiter and the AXI4 AW, W and B channels
//
// A slice whose buffer head is a write, and whose ID has no write response pending, is picked
// round robin, and from the next cycle the whole request streams from its buffer: a record as one
// AXI4 beat on the half that address bit 4 selects, a row as four beats that each join two link
// beats. The address is formed in the two cycles after that. Each ID has at most one write
// outstanding, so its burst address is kept for ERROR_ADDR and its B response goes straight back
// as a wdone pulse.
module vbw_mem_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,
  input  logic              scan_en,

  // Request buffer heads
  input  logic [7:0]        head_valid,
  input  logic [7:0]        head_write,
  input  logic [7:0][26:0]  head_addr,
  input  logic [7:0][127:0] head_data,
  input  logic [7:0]        head_last,
  output logic [7:0]        pop,

  input  logic [39:4]       summary_base,
  input  logic [39:7]       refine_base,

  // AXI4 write channels
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [3:0]        axi_awid,
  output logic [39:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp,

  output logic [7:0]        write_done,
  output logic              error,
  output logic [39:4]       error_addr
);

  logic [7:0]        candidate;
  logic [7:0]        above;
  logic [7:0]        first_above;
  logic [7:0]        first_any;
  logic [7:0]        priority_mask;
  logic [7:0]        grant;
  logic [7:0]        selected;
  logic              taking;
  logic [2:0]        take_slice;
  logic [26:0]       take_addr;

  logic              burst_active;
  logic [2:0]        owner;
  logic              owner_row;
  logic              odd_beat;
  logic              record_upper;
  logic [127:0]      low_half;
  logic              beat_valid;
  logic [127:0]      beat_data;
  logic              beat_last;
  logic              take;
  logic              w_load;
  logic              w_valid;
  logic              low_load;
  logic              low_clk;
  logic              w_clk;

  logic              issue_valid;
  logic [3:0]        issue_id;
  logic [39:4]       issue_base;
  logic [28:0]       issue_offset;
  logic              sum_valid;
  logic              sum_load;
  logic [3:0]        sum_id;
  logic [39:4]       sum_addr;
  logic              aw_load;
  logic              aw_valid;

  logic [15:0]       outstanding;
  logic [15:0][39:4] burst_addr;

  logic              b_valid;
  logic [3:0]        b_id;
  logic [1:0]        b_resp;

  // Grant
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      candidate[s] = head_valid[s] & head_write[s] & ~outstanding[{3'(s), head_addr[s][26]}];
      above[s] = candidate[s] & priority_mask[s];
    end
    for (int s = 0; s < 8; s++) begin
      first_above[s] = above[s] & ((above & ((8'd1 << s) - 8'd1)) == 8'd0);
      first_any[s] = candidate[s] & ((candidate & ((8'd1 << s) - 8'd1)) == 8'd0);
    end
    grant = (burst_active | issue_valid | taking) ? 8'd0 : ((above != 8'd0) ? first_above : first_any);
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

  // Burst owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else if (taking) begin
      burst_active <= 1'b1;
    end else if (w_load & beat_last) begin
      burst_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      owner        <= take_slice;
      owner_row    <= take_addr[26];
      record_upper <= summary_base[4] ^ take_addr[0];
    end
  end

  // Beats
  assign beat_valid = head_valid[owner];
  assign beat_data = head_data[owner];
  assign beat_last = head_last[owner];
  assign take = burst_active & beat_valid & ((owner_row & ~odd_beat) | ~w_valid);
  assign w_load = take & ~(owner_row & ~odd_beat);

  always_comb begin
    pop = '0;
    pop[owner] = take;
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      odd_beat <= 1'b0;
    end else if (take & owner_row) begin
      odd_beat <= ~odd_beat;
    end
  end

  assign low_load = take & owner_row & ~odd_beat;

  vbw_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .test_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= beat_data;
  end

  // W channel
  // A beat is loaded only into an empty W register, so wready reaches a single flop. The link
  // brings at most one 128-bit beat a cycle, which one W beat every two cycles still carries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (w_load) begin
      w_valid <= 1'b1;
    end else if (axi_wready) begin
      w_valid <= 1'b0;
    end
  end

  assign axi_wvalid = w_valid & rst_pin_n;

  vbw_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_load),
    .test_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    axi_wdata <= {beat_data, owner_row ? low_half : beat_data};
    axi_wstrb <= owner_row ? 32'hFFFF_FFFF : (record_upper ? 32'hFFFF_0000 : 32'h0000_FFFF);
    axi_wlast <= beat_last;
  end

  // Address
  // The base and the shifted block index are chosen at the grant, so the next stage is the
  // 36-bit add alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      issue_valid <= taking | (issue_valid & ~sum_load);
      sum_valid   <= sum_load | (sum_valid & ~aw_load);
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      issue_id     <= {take_slice, take_addr[26]};
      issue_base   <= take_addr[26] ? {refine_base, 3'b000} : summary_base;
      issue_offset <= take_addr[26] ? {take_addr[25:0], 3'b000} : {3'b000, take_addr[25:0]};
    end
  end

  assign sum_load = issue_valid & (~sum_valid | aw_load);

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum_id   <= issue_id;
      sum_addr <= issue_base + {7'd0, issue_offset};
    end
  end

  assign aw_load = sum_valid & ~aw_valid;

  // AW channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else if (aw_load) begin
      aw_valid <= 1'b1;
    end else if (axi_awready) begin
      aw_valid <= 1'b0;
    end
  end

  assign axi_awvalid = aw_valid & rst_pin_n;

  always_ff @(posedge clk) begin
    if (aw_load) begin
      axi_awid   <= sum_id;
      axi_awaddr <= {sum_addr, 4'h0};
      axi_awlen  <= sum_id[0] ? 8'd3 : 8'd0;
    end
  end

  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (aw_load && sum_id == 4'(i)) begin
        burst_addr[i] <= sum_addr;
      end
    end
  end

  // B channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_valid    <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid    <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      b_id   <= axi_bid;
      b_resp <= axi_bresp;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        outstanding[i] <= 1'b0;
      end else if (selected[i/2] && head_addr[i/2][26] == 1'(i % 2)) begin
        outstanding[i] <= 1'b1;
      end else if (b_valid && b_id == 4'(i)) begin
        outstanding[i] <= 1'b0;
      end
    end
  end

  always_comb begin
    write_done = '0;
    write_done[b_id[3:1]] = b_valid;
  end

  assign error = b_valid & (b_resp != 2'b00);
  assign error_addr = burst_addr[b_id];

endmodule
