// Export bus pass-through: two register stages, the second clocked only with valid, no reset
module vbw_export_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         mid_valid;
  logic [511:0] mid_data;
  logic         second_clk;

  // the color units below count on this latency whatever the core reset does, so nothing here is reset
  always_ff @(posedge clk) begin
    mid_valid <= in_valid;
    out_valid <= mid_valid;
  end

  vbw_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (mid_valid),
    .test_en   (scan_en),
    .gated_clk (second_clk)
  );

  // The first stage takes every cycle, since a clock gate enabled by in_valid would leave the
  // port path its clock's lead over the registers. The second stage is gated by the registered valid.
  always_ff @(posedge clk) begin
    mid_data <= in_data;
  end

  always_ff @(posedge second_clk) begin
    out_data <= mid_data;
  end

endmodule
