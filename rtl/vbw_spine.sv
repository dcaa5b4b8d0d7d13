// Spine of the cluster: raster ports, crossbar, slice links, memory arbiter, AXI4 and AHB-Lite
//
// The north end takes the eight raster ports into skid buffers and steers quads to the slices
// down credit-controlled links with one register per row. The south end merges the slices'
// memory links onto AXI4, holds the AHB-Lite slave and the core registers, and synchronizes the
// resets. Reset, register link and the drain flags run between the ends through one register per
// row, in vbw_row_control, beside the per-slice link registers in vbw_slice_link.
module vbw_spine (
  input  logic                core_clk,
  input  logic                fabric_clk,
  input  logic                core_rst_n,
  input  logic                fabric_rst_n,
  input  logic                scan_en,
  input  logic [4:0]          scan_in,
  output logic [4:0]          scan_out,

  // Raster ports
  input  logic [7:0]          quad_valid,
  output logic [7:0]          quad_ready,
  input  logic [1407:0]       quad_data,

  // AXI4
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [3:0]          axi_awid,
  output logic [39:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic [2:0]          axi_awsize,
  output logic [1:0]          axi_awburst,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [255:0]        axi_wdata,
  output logic [31:0]         axi_wstrb,
  output logic                axi_wlast,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  input  logic [3:0]          axi_bid,
  input  logic [1:0]          axi_bresp,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [3:0]          axi_arid,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [3:0]          axi_rid,
  input  logic [255:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,

  // AHB-Lite
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  // Slices
  output logic [7:0]          slice_rst_n,
  output logic [7:0]          slice_quad_valid,
  output logic [7:0][175:0]   slice_quad_data,
  input  logic [7:0]          slice_quad_credit,
  input  logic [7:0]          slice_mem_req_valid,
  input  logic [7:0]          slice_mem_req_write,
  input  logic [7:0][26:0]    slice_mem_req_addr,
  input  logic [7:0][127:0]   slice_mem_req_data,
  input  logic [7:0]          slice_mem_req_last,
  output logic [7:0]          slice_mem_req_credit,
  output logic [7:0]          slice_mem_rsp_valid,
  output logic [7:0][127:0]   slice_mem_rsp_data,
  output logic [7:0]          slice_mem_rsp_last,
  output logic [7:0]          slice_mem_rsp_wdone,
  output logic [7:0]          slice_reg_req_valid,
  output logic [7:0]          slice_reg_req_write,
  output logic [7:0][4:0]     slice_reg_req_addr,
  output logic [7:0][31:0]    slice_reg_req_wdata,
  input  logic [7:0]          slice_reg_rsp_valid,
  input  logic [7:0][31:0]    slice_reg_rsp_rdata
);

  // Resets
  logic              spine_rst_n;
  logic              core_in_reset;
  logic [3:0]        row_rst_n;
  logic [3:0]        row_slice_rst_n;

  // North end
  logic [7:0]        head_valid;
  logic [7:0][175:0] head_data;
  logic [7:0][7:0]   head_target;
  logic [7:0]        skid_pop;
  logic [7:0]        skid_empty;
  logic              port_allow;
  logic              north_idle;
  logic              north_initialized;
  logic [7:0]        cross_valid;
  logic [7:0][175:0] cross_data;
  logic [7:0]        cross_credit;

  // Row flags and register link
  logic [3:0]        row_hold;
  logic [3:0]        row_idle;
  logic [3:0]        row_initialized;
  logic [3:0]        row_reg_write;
  logic [3:0][4:0]   row_reg_addr;
  logic [3:0][31:0]  row_reg_wdata;
  logic [3:0][31:0]  row_reg_rdata;

  // South end
  logic [7:0]        south_req_valid;
  logic [7:0]        south_req_write;
  logic [7:0][26:0]  south_req_addr;
  logic [7:0][127:0] south_req_data;
  logic [7:0]        south_req_last;
  logic [7:0]        south_req_credit;
  logic [7:0]        south_rsp_valid;
  logic [7:0][127:0] south_rsp_data;
  logic [7:0]        south_rsp_last;
  logic [7:0]        south_reg_rsp_valid;
  logic [7:0]        buffer_valid;
  logic [7:0]        buffer_write;
  logic [7:0][26:0]  buffer_addr;
  logic [7:0][127:0] buffer_data;
  logic [7:0]        buffer_last;
  logic [7:0]        write_pop;
  logic [7:0]        read_pop;
  logic [7:0]        write_done;
  logic [7:0]        beat_valid;
  logic              beat_row;
  logic [7:0]        beat_upper;
  logic              beat_last;
  logic [255:0]      beat_data;
  logic              write_error;
  logic [39:4]       write_error_addr;
  logic              read_error;
  logic [39:4]       read_error_addr;
  logic [39:4]       summary_base;
  logic [39:7]       refine_base;

  // Register access and commands
  logic              request;
  logic [9:0]        request_addr;
  logic              request_write;
  logic [31:0]       request_wdata;
  logic              acknowledge;
  logic              core_busy;
  logic [31:0]       answer_rdata;
  logic              answer_error;
  logic [7:0]        launch_valid;
  logic              launch_write;
  logic [4:0]        launch_addr;
  logic [31:0]       launch_wdata;
  logic              command_start;
  logic [1:0]        command_start_bits;
  logic              command_running;
  logic              command_hold;
  logic              broadcast;
  logic [1:0]        command_bits;
  logic [7:0]        answered;

  // The chains are stitched after placement.
  assign scan_out = '0;

  vbw_reset_ctrl u_reset (
    .clk         (core_clk),
    .rst_pin_n   (core_rst_n),
    .spine_rst_n (spine_rst_n),
    .in_reset    (core_in_reset)
  );

  // North end
  for (genvar p = 0; p < 8; p++) begin : port
    vbw_quad_skid u_skid (
      .clk        (core_clk),
      .rst_n      (row_rst_n[0]),
      .early_rst_n (row_rst_n[1]),
      .scan_en    (scan_en),
      .allow      (port_allow),
      .quad_valid (quad_valid[p]),
      .quad_data  (quad_data[176*p +: 176]),
      .quad_ready (quad_ready[p]),
      .pop        (skid_pop[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .head_target (head_target[p]),
      .empty      (skid_empty[p])
    );
  end

  vbw_crossbar u_crossbar (
    .clk           (core_clk),
    .rst_n         (row_rst_n[0]),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_target   (head_target),
    .pop           (skid_pop),
    .send_valid    (cross_valid),
    .send_data     (cross_data),
    .credit_return (cross_credit),
    .hold          (row_hold[0]),
    .skid_empty    (skid_empty),
    .skid_ready    (quad_ready),
    .allow         (port_allow),
    .idle          (north_idle),
    .initialized   (north_initialized)
  );

  // Rows
  for (genvar k = 0; k < 4; k++) begin : row
    vbw_row_control u_control (
      .clk             (core_clk),
      .rst_n_in        ((k == 3) ? spine_rst_n : row_rst_n[(k+1)%4]),
      .rst_n_out       (row_rst_n[k]),
      .slice_rst_n     (row_slice_rst_n[k]),
      .reg_write_in    ((k == 3) ? launch_write : row_reg_write[(k+1)%4]),
      .reg_addr_in     ((k == 3) ? launch_addr : row_reg_addr[(k+1)%4]),
      .reg_wdata_in    ((k == 3) ? launch_wdata : row_reg_wdata[(k+1)%4]),
      .reg_write_out   (row_reg_write[k]),
      .reg_addr_out    (row_reg_addr[k]),
      .reg_wdata_out   (row_reg_wdata[k]),
      .reg_rdata_in    ((k == 0) ? 32'd0 : row_reg_rdata[(k+3)%4]),
      .slice_rsp_valid ({slice_reg_rsp_valid[4+k], slice_reg_rsp_valid[k]}),
      .slice_rsp_rdata ({slice_reg_rsp_rdata[4+k], slice_reg_rsp_rdata[k]}),
      .reg_rdata_out   (row_reg_rdata[k]),
      .hold_in         ((k == 3) ? command_hold : row_hold[(k+1)%4]),
      .hold_out        (row_hold[k]),
      .idle_in         ((k == 0) ? north_idle : row_idle[(k+3)%4]),
      .idle_out        (row_idle[k]),
      .initialized_in  ((k == 0) ? north_initialized : row_initialized[(k+3)%4]),
      .initialized_out (row_initialized[k])
    );
  end

  // Slice links
  for (genvar s = 0; s < 8; s++) begin : link
    vbw_slice_link #(
      .ROW (s % 4)
    ) u_link (
      .clk                 (core_clk),
      .row_rst_n           (row_rst_n),
      .scan_en             (scan_en),
      .cross_valid         (cross_valid[s]),
      .cross_data          (cross_data[s]),
      .cross_credit        (cross_credit[s]),
      .quad_valid          (slice_quad_valid[s]),
      .quad_data           (slice_quad_data[s]),
      .quad_credit         (slice_quad_credit[s]),
      .mem_req_valid       (slice_mem_req_valid[s]),
      .mem_req_write       (slice_mem_req_write[s]),
      .mem_req_addr        (slice_mem_req_addr[s]),
      .mem_req_data        (slice_mem_req_data[s]),
      .mem_req_last        (slice_mem_req_last[s]),
      .mem_req_credit      (slice_mem_req_credit[s]),
      .mem_rsp_valid       (slice_mem_rsp_valid[s]),
      .mem_rsp_data        (slice_mem_rsp_data[s]),
      .mem_rsp_last        (slice_mem_rsp_last[s]),
      .mem_rsp_wdone       (slice_mem_rsp_wdone[s]),
      .reg_req_valid       (slice_reg_req_valid[s]),
      .reg_rsp_valid       (slice_reg_rsp_valid[s]),
      .south_req_valid     (south_req_valid[s]),
      .south_req_write     (south_req_write[s]),
      .south_req_addr      (south_req_addr[s]),
      .south_req_data      (south_req_data[s]),
      .south_req_last      (south_req_last[s]),
      .south_req_credit    (south_req_credit[s]),
      .south_rsp_valid     (south_rsp_valid[s]),
      .south_rsp_data      (south_rsp_data[s]),
      .south_rsp_last      (south_rsp_last[s]),
      .south_rsp_wdone     (write_done[s]),
      .south_reg_req_valid (launch_valid[s]),
      .south_reg_rsp_valid (south_reg_rsp_valid[s])
    );

    assign slice_rst_n[s] = row_slice_rst_n[s%4];
    assign slice_reg_req_write[s] = row_reg_write[s%4];
    assign slice_reg_req_addr[s] = row_reg_addr[s%4];
    assign slice_reg_req_wdata[s] = row_reg_wdata[s%4];
  end

  // South end, memory
  for (genvar s = 0; s < 8; s++) begin : memory
    vbw_mem_request_buffer u_buffer (
      .clk        (core_clk),
      .rst_n      (spine_rst_n),
      .scan_en    (scan_en),
      .push       (south_req_valid[s]),
      .push_write (south_req_write[s]),
      .push_addr  (south_req_addr[s]),
      .push_data  (south_req_data[s]),
      .push_last  (south_req_last[s]),
      .pop        (write_pop[s] | read_pop[s]),
      .head_valid (buffer_valid[s]),
      .head_write (buffer_write[s]),
      .head_addr  (buffer_addr[s]),
      .head_data  (buffer_data[s]),
      .head_last  (buffer_last[s])
    );

    assign south_req_credit[s] = write_pop[s] | read_pop[s];

    vbw_read_split u_split (
      .clk        (core_clk),
      .rst_n      (spine_rst_n),
      .scan_en    (scan_en),
      .beat_valid (beat_valid[s]),
      .beat_row   (beat_row),
      .beat_upper (beat_upper[s]),
      .beat_last  (beat_last),
      .beat_data  (beat_data),
      .out_valid  (south_rsp_valid[s]),
      .out_data   (south_rsp_data[s]),
      .out_last   (south_rsp_last[s])
    );
  end

  vbw_mem_write u_mem_write (
    .clk          (core_clk),
    .rst_n        (spine_rst_n),
    .rst_pin_n    (core_rst_n),
    .scan_en      (scan_en),
    .head_valid   (buffer_valid),
    .head_write   (buffer_write),
    .head_addr    (buffer_addr),
    .head_data    (buffer_data),
    .head_last    (buffer_last),
    .pop          (write_pop),
    .summary_base (summary_base),
    .refine_base  (refine_base),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .write_done   (write_done),
    .error        (write_error),
    .error_addr   (write_error_addr)
  );

  vbw_mem_read u_mem_read (
    .clk          (core_clk),
    .rst_n        (spine_rst_n),
    .rst_pin_n    (core_rst_n),
    .head_valid   (buffer_valid),
    .head_write   (buffer_write),
    .head_addr    (buffer_addr),
    .pop          (read_pop),
    .summary_base (summary_base),
    .refine_base  (refine_base),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .beat_valid   (beat_valid),
    .beat_row     (beat_row),
    .beat_upper   (beat_upper),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .error        (read_error),
    .error_addr   (read_error_addr)
  );

  // South end, registers
  vbw_core_regs u_core_regs (
    .clk                (core_clk),
    .rst_n              (spine_rst_n),
    .request            (request),
    .request_addr       (request_addr),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .busy               (core_busy),
    .answer_rdata       (answer_rdata),
    .answer_error       (answer_error),
    .launch_valid       (launch_valid),
    .launch_write       (launch_write),
    .launch_addr        (launch_addr),
    .launch_wdata       (launch_wdata),
    .rsp_valid          (south_reg_rsp_valid),
    .rsp_rdata          (row_reg_rdata[3]),
    .command_start      (command_start),
    .command_start_bits (command_start_bits),
    .command_running    (command_running),
    .broadcast          (broadcast),
    .command_bits       (command_bits),
    .answered           (answered),
    .summary_base       (summary_base),
    .refine_base        (refine_base),
    .write_error        (write_error),
    .write_error_addr   (write_error_addr),
    .read_error         (read_error),
    .read_error_addr    (read_error_addr),
    .initialized        (row_initialized[3])
  );

  vbw_command_seq u_command (
    .clk          (core_clk),
    .rst_n        (spine_rst_n),
    .start        (command_start),
    .start_bits   (command_start_bits),
    .idle         (row_idle[3]),
    .rsp_valid    (south_reg_rsp_valid),
    .hold         (command_hold),
    .running      (command_running),
    .broadcast    (broadcast),
    .command_bits (command_bits),
    .answered     (answered)
  );

  vbw_ahb_slave u_ahb (
    .clk           (fabric_clk),
    .rst_pin_n     (fabric_rst_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .busy          (core_busy),
    .answer_rdata  (answer_rdata),
    .answer_error  (answer_error),
    .core_in_reset (core_in_reset)
  );

endmodule
