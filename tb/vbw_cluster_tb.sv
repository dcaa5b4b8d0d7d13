`timescale 1ns/1ps

// Self-checking top-level testbench of the cluster, with raster ports, an AXI4 memory and an AHB-Lite master
module vbw_cluster_tb;
  import vbw_model_pkg::*;

  localparam int PORTS = 8;
  localparam int SLICES = 8;
  localparam int CLEAR_CYCLES = 256;
  // The core reset reaches the north end of the spine through the synchronizer, four row registers and the
  // quad_ready register, so ports may still take quads (which are then lost) for this many cycles
  localparam int RESET_REACH = 8;
  localparam int EXPORT_STAGES = 8;
  localparam int ACTIVITY_WINDOW = 256;
  localparam real FABRIC_PERIOD_NS = 2.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_FABRIC_STATUS = 12'h008;
  localparam logic [11:0] REG_SUMMARY_BASE_LO = 12'h010;
  localparam logic [11:0] REG_SUMMARY_BASE_HI = 12'h014;
  localparam logic [11:0] REG_REFINE_BASE_LO = 12'h018;
  localparam logic [11:0] REG_REFINE_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_COMMAND = 12'h020;
  localparam logic [11:0] REG_STATUS = 12'h024;
  localparam logic [11:0] REG_ERROR_ADDR_LO = 12'h028;
  localparam logic [11:0] REG_ERROR_ADDR_HI = 12'h02C;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Run options
  real    period_ns;
  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  longint fabric_cycle;

  vbw_random      rng;
  vbw_image       image;
  vbw_slice_model model[SLICES];

  // Ports
  logic          core_clk;
  logic          fabric_clk;
  logic          core_rst_n;
  logic          fabric_rst_n;
  logic          scan_en;
  logic [36:0]   scan_in;
  logic [36:0]   scan_out;
  logic [7:0]    quad_valid;
  logic [7:0]    quad_ready;
  logic [1407:0] quad_data;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [3:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [3:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic [1:0]    exp_in_valid;
  logic [1023:0] exp_in_data;
  logic [1:0]    exp_out_valid;
  logic [1023:0] exp_out_data;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic          ahb_hmastlock;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  vbw_cluster dut (.*);

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL: %s, stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Clocks: core at the run's period, fabric at 2.0 ns with an odd phase offset
  initial begin
    real high_ns;
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.377;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b0;
    end
  end

  // Watchdog
  longint watchdog_cycles = 40000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d cycles", cycle);
      $display("BENCH FAIL: %s", test_name);
      $finish;
    end
  end

  // Address map of L2
  logic [39:0] summary_base;
  logic [39:0] refine_base;

  typedef struct {
    bit          summary;
    bit          row;
    logic [25:0] key;
    logic [6:0]  offset;
  } decoded_t;

  function automatic decoded_t decode(logic [39:0] address);
    decoded_t result;
    logic [39:0] summary_offset;
    logic [39:0] refine_offset;
    summary_offset = address - summary_base;
    refine_offset = address - refine_base;
    result.summary = 0;
    result.row = 0;
    result.key = '0;
    result.offset = '0;
    if (summary_offset < 40'h00_4000_0000) begin
      result.summary = 1;
      result.key = summary_offset[29:4];
      result.offset = {3'd0, summary_offset[3:0]};
    end else if (refine_offset < 40'h02_0000_0000) begin
      result.row = 1;
      result.key = refine_offset[32:7];
      result.offset = refine_offset[6:0];
    end
    return result;
  endfunction

  // One 16-byte chunk of L2 as it stands
  function automatic logic [127:0] chunk(logic [39:0] address);
    decoded_t place;
    logic [1023:0] row;
    place = decode(address);
    if (place.summary)
      return image.record(place.key);
    if (place.row) begin
      row = image.row(place.key);
      return row[128 * place.offset[6:4] +: 128];
    end
    return {4{32'hDEAD_BEEF}};
  endfunction

  // Raster ports
  typedef struct {
    logic [25:0] key;
    aim_e        aim;
    int          delay;
    bit          fixed;
    bit          unordered;
    quad_t       quad;
  } quad_spec_t;

  quad_spec_t port_specs[PORTS][$];
  bit         port_unordered[PORTS];
  quad_t      unordered_quads[$];
  longint     unordered_cycles[$];
  int         port_delay[PORTS];
  bit         raster_pause;
  longint     port_accepted[PORTS];
  longint     total_accepted;
  bit         command_check_armed;
  string      command_label;
  longint     command_closed_from;
  longint     command_accepts[$];
  longint     command_running_seen;
  int         answered_slice;
  longint     answered_slice_responses[$];
  longint     core_release_edge;
  bit         core_in_reset;
  bit         bases_written;
  longint     first_accept_after_reset;

  // AXI4 memory
  typedef struct {
    logic [3:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
  } axi_address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    bit           last;
  } axi_beat_t;

  typedef struct {
    logic [3:0]    id;
    logic [39:0]   addr;
    logic [1023:0] data;
    bit            row;
    logic [25:0]   key;
    longint        due;
    logic [1:0]    resp;
  } axi_write_t;

  typedef struct {
    logic [3:0]    id;
    logic [39:0]   addr;
    logic [1023:0] data;
    int            beats;
    int            sent;
    longint        due;
    logic [1:0]    resp;
  } axi_read_t;

  axi_address_t aw_queue[$];
  axi_beat_t    w_queue[$];
  axi_write_t   b_queue[16][$];
  axi_read_t    r_queue[16][$];
  int           pending_writes[logic [25:0]];
  int           aw_ready_percent;
  int           w_ready_percent;
  int           ar_ready_percent;
  int           response_percent;
  int           latency_min;
  int           latency_max;
  bit           interleave_reads;
  int           error_percent;
  bit           b_active;
  axi_write_t   b_current;
  int           r_current;
  bit           r_active;
  bit           r_error_pending;
  logic [39:0]  r_error_addr;
  logic [1:0]   r_resp_current;
  bit           error_expected;
  bit           error_pair_armed;
  logic [39:0]  error_pair_write_addr;
  logic [39:0]  error_addresses[$];
  logic [39:0]  errors_this_edge[$];
  longint       axi_errors_sent;
  longint       writes_done;
  longint       reads_done;
  int           writes_in_flight[16];

  // Record writes of each slice since its counters reset, and those that no command can have caused
  longint       record_writes[SLICES];
  longint       eviction_writes[SLICES];
  bit           command_window;

  // Previous cycle of the master's channels, for the stability checks
  logic          aw_held;
  logic [51:0]   aw_previous;
  logic          w_held;
  logic [288:0]  w_previous;
  logic          ar_held;
  logic [51:0]   ar_previous;

  // Export bus history, per column
  int           export_mode;
  logic [1:0]   export_valid_history[$];
  logic [1023:0] export_data_history[$];
  logic [511:0] export_last_data[2];
  bit           export_seen[2];

  // Activity window
  bit           activity_on;
  int           activity_ring[ACTIVITY_WINDOW];
  int           activity_fill;
  longint       activity_sum;
  longint       activity_best;
  realtime      activity_best_end;
  logic [1407:0] previous_quad_data;
  logic [7:0]   previous_quad_handshake;
  logic [1023:0] previous_exp_in;
  logic [1023:0] previous_exp_out;
  logic [1:0]   previous_exp_valid;
  logic [255:0] previous_wdata;
  logic [255:0] previous_rdata;
  logic [39:0]  previous_awaddr;
  logic [39:0]  previous_araddr;
  logic [7:0]   previous_handshakes;

  logic [RESET_REACH-1:0] core_pin_history;

  initial begin
    errors = 0;
    cycle = 0;
    fabric_cycle = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    quad_valid = '0;
    quad_data = '0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    exp_in_valid = '0;
    exp_in_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    raster_pause = 1;
    total_accepted = 0;
    command_check_armed = 0;
    core_release_edge = -1;
    core_in_reset = 1;
    answered_slice = -1;
    bases_written = 0;
    first_accept_after_reset = -1;
    aw_ready_percent = 80;
    w_ready_percent = 80;
    ar_ready_percent = 80;
    response_percent = 80;
    latency_min = 4;
    latency_max = 20;
    interleave_reads = 0;
    error_percent = 0;
    b_active = 0;
    r_active = 0;
    error_expected = 0;
    error_pair_armed = 0;
    axi_errors_sent = 0;
    writes_done = 0;
    reads_done = 0;
    command_window = 0;
    aw_held = 0;
    w_held = 0;
    ar_held = 0;
    export_mode = 1;
    export_seen[0] = 0;
    export_seen[1] = 0;
    activity_on = 0;
    activity_fill = 0;
    activity_sum = 0;
    activity_best = -1;
    activity_best_end = 0;
    core_pin_history = '1;
    for (int p = 0; p < PORTS; p++) begin
      port_delay[p] = 0;
      port_accepted[p] = 0;
    end
  end

  function automatic int port_of(logic [25:0] key);
    logic [12:0] bx;
    logic [12:0] by;
    bx = key[12:0];
    by = key[25:13];
    if (test_name == "workload")
      return slice_of(key);
    return int'((bx[12:4] * 3 + by[12:4] * 5) % 8);
  endfunction

  task automatic push(logic [25:0] key, aim_e aim, int delay = 0);
    quad_spec_t spec;
    spec.key = key;
    spec.aim = aim;
    spec.delay = delay;
    spec.fixed = 0;
    spec.unordered = 0;
    spec.quad = '0;
    port_specs[port_of(key)].push_back(spec);
  endtask

  // A flat quad on a chosen port. An unordered one goes into the model only once L2 shows its order.
  task automatic push_fixed(int port, quad_t q, bit unordered);
    quad_spec_t spec;
    spec.key = quad_key(q);
    spec.aim = AIM_RANDOM;
    spec.delay = 0;
    spec.fixed = 1;
    spec.unordered = unordered;
    spec.quad = q;
    port_specs[port].push_back(spec);
  endtask

  function automatic quad_t flat_quad(logic [25:0] key, logic [31:0] depth, logic [31:0] prim_id);
    quad_t q;
    q = '0;
    q.x = {3'd0, key[12:0]};
    q.y = {3'd0, key[25:13]};
    q.mask = 16'hFFFF;
    q.z0 = depth;
    q.prim_id = prim_id;
    return q;
  endfunction

  function automatic int specs_left();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      count += port_specs[p].size();
    return count;
  endfunction

  // Core-domain reset of the L2 side, which shares core_rst_n
  function automatic void reset_memory();
    aw_queue.delete();
    w_queue.delete();
    for (int id = 0; id < 16; id++) begin
      b_queue[id].delete();
      r_queue[id].delete();
    end
    pending_writes.delete();
    for (int id = 0; id < 16; id++)
      writes_in_flight[id] = 0;
    b_active = 0;
    r_active = 0;
    r_error_pending = 0;
    errors_this_edge.delete();
    aw_held = 0;
    w_held = 0;
    ar_held = 0;
  endfunction

  function automatic void check_slice_and_kind(string channel, logic [3:0] id, decoded_t place, logic [39:0] address);
    if (!place.summary && !place.row) begin
      fail($sformatf("%s address %h is outside both L2 images", channel, address));
      return;
    end
    if (id[0] !== place.row)
      fail($sformatf("%s ID %h does not match the %s at %h", channel, id, place.row ? "row" : "record", address));
    if (int'(id[3:1]) != slice_of(place.key))
      fail($sformatf("%s ID %h names slice %0d for block (%0d,%0d) of slice %0d", channel, id, id[3:1],
                     place.key[12:0], place.key[25:13], slice_of(place.key)));
  endfunction

  // Complete writes whose address and data have both arrived
  function automatic void assemble_writes();
    axi_address_t head;
    axi_write_t write;
    decoded_t place;
    int beats;
    while (aw_queue.size() > 0 && w_queue.size() >= int'(aw_queue[0].len) + 1) begin
      head = aw_queue.pop_front();
      beats = int'(head.len) + 1;
      place = decode(head.addr);
      write.id = head.id;
      write.addr = head.addr;
      write.row = place.row;
      write.key = place.key;
      write.data = '0;
      for (int beat = 0; beat < beats; beat++) begin
        axi_beat_t w;
        w = w_queue.pop_front();
        if (w.last !== (beat == beats - 1))
          fail($sformatf("WLAST is %b on beat %0d of a %0d-beat write to %h", w.last, beat, beats, head.addr));
        if (place.row) begin
          if (w.strb !== 32'hFFFF_FFFF)
            fail($sformatf("row write beat %0d has WSTRB %h", beat, w.strb));
          write.data[256 * beat +: 256] = w.data;
        end else begin
          if (w.strb !== (head.addr[4] ? 32'hFFFF_0000 : 32'h0000_FFFF))
            fail($sformatf("record write to %h has WSTRB %h", head.addr, w.strb));
          write.data[127:0] = head.addr[4] ? w.data[255:128] : w.data[127:0];
        end
      end
      if (!place.row && write.data[127:98] !== 30'd0)
        fail($sformatf("record of block (%0d,%0d) written with bits [127:98] %h", place.key[12:0], place.key[25:13],
                       write.data[127:98]));
      write.due = cycle + rng.range(latency_min, latency_max);
      write.resp = rng.chance(error_percent) ? (rng.chance(50) ? 2'b10 : 2'b11) : 2'b00;
      b_queue[head.id].push_back(write);
    end
  endfunction

  function automatic bit known_block(logic [25:0] key);
    return model[slice_of(key)].blocks.exists(key);
  endfunction

  // Core-domain behaviour: raster ports, AXI4 memory, export bus, activity
  always @(posedge core_clk) begin
    bit in_reset;
    bit quiet;
    quad_spec_t spec;
    quad_t q;
    decoded_t place;
    axi_address_t address;
    axi_beat_t beat;
    axi_read_t read;
    int candidates[$];
    int pick;
    int toggles;
    logic [1:0] random_valid;
    logic [1023:0] random_data;
    int index;

    cycle++;
    core_pin_history = {core_pin_history[RESET_REACH-2:0], core_rst_n};
    in_reset = !core_rst_n;
    quiet = core_pin_history == '0;

    // Nothing is taken while the core domain is held in reset
    if (quiet && quad_ready !== 8'd0)
      fail($sformatf("quad_ready is %b during core reset", quad_ready));

    if (core_pin_history[1:0] == 2'b01)
      core_release_edge = cycle;
    if (core_pin_history[1:0] == 2'b10)
      first_accept_after_reset = -1;

    // Raster ports
    for (int p = 0; p < PORTS; p++) begin
      if (quad_valid[p] && quad_ready[p] === 1'b1) begin
        if (core_release_edge >= 0 && cycle - core_release_edge >= RESET_REACH
            && cycle - core_release_edge < CLEAR_CYCLES)
          fail($sformatf("port %0d took a quad %0d cycles after reset, before the clear sweep ends", p,
                         cycle - core_release_edge));
        if (first_accept_after_reset < 0 && core_rst_n && core_release_edge >= 0
            && cycle - core_release_edge >= RESET_REACH) begin
          first_accept_after_reset = cycle;
          if (!bases_written)
            fail("the bench had not written the bases again when quads were taken after reset");
        end
        if (command_check_armed) begin
          command_check_armed = 0;
          check_image({command_label, ", at the first quad after the command"});
          command_over();
        end
        if (command_window)
          command_accepts.push_back(cycle);
        q = quad_data[176 * p +: 176];
        if (port_unordered[p]) begin
          port_unordered[p] = 0;
          unordered_quads.push_back(q);
          unordered_cycles.push_back(cycle);
        end else begin
          void'(model[slice_of(quad_key(q))].apply(q));
        end
        port_accepted[p]++;
        total_accepted++;
        quad_valid[p] <= 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (quad_valid[p] && quad_ready[p] !== 1'b1)
        continue;
      if (port_delay[p] > 0) begin
        port_delay[p]--;
      end else if (!raster_pause && port_specs[p].size() > 0) begin
        if (port_specs[p][0].delay > 0) begin
          port_delay[p] = port_specs[p][0].delay - 1;
          port_specs[p][0].delay = 0;
        end else begin
          spec = port_specs[p].pop_front();
          if (spec.fixed)
            q = spec.quad;
          else
            q = aim_quad(rng, spec.key, spec.aim, model[slice_of(spec.key)].block(spec.key));
          port_unordered[p] = spec.unordered;
          quad_valid[p] <= 1'b1;
          quad_data[176 * p +: 176] <= q;
        end
      end
    end

    // AXI4 memory
    axi_bvalid <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_rlast <= 1'b0;
    if (in_reset) begin
      command_check_armed = 0;
      reset_memory();
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      // Master channels hold their payload until taken
      if (aw_held && (axi_awvalid !== 1'b1 || {axi_awid, axi_awaddr, axi_awlen} !== aw_previous))
        fail("AW changed before it was taken");
      if (w_held && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wstrb, axi_wlast} !== w_previous))
        fail("W changed before it was taken");
      if (ar_held && (axi_arvalid !== 1'b1 || {axi_arid, axi_araddr, axi_arlen} !== ar_previous))
        fail("AR changed before it was taken");

      // Write address
      aw_held = 0;
      if (axi_awvalid === 1'b1) begin
        if (axi_awready) begin
          address.id = axi_awid;
          address.addr = axi_awaddr;
          address.len = axi_awlen;
          place = decode(axi_awaddr);
          check_slice_and_kind("AW", axi_awid, place, axi_awaddr);
          if (axi_awsize !== 3'd5 || axi_awburst !== 2'b01)
            fail($sformatf("AW size %0d burst %0d", axi_awsize, axi_awburst));
          if (place.row && (axi_awlen !== 8'd3 || axi_awaddr[6:0] !== 7'd0))
            fail($sformatf("row write at %h with AWLEN %0d", axi_awaddr, axi_awlen));
          if (place.summary && (axi_awlen !== 8'd0 || axi_awaddr[3:0] !== 4'd0))
            fail($sformatf("record write at %h with AWLEN %0d", axi_awaddr, axi_awlen));
          if ((place.summary || place.row) && !known_block(place.key))
            fail($sformatf("write-back to block (%0d,%0d), which no quad touched", place.key[12:0], place.key[25:13]));
          if (place.summary || place.row) begin
            if (!pending_writes.exists(place.key))
              pending_writes[place.key] = 0;
            pending_writes[place.key]++;
          end
          if (writes_in_flight[axi_awid] > 0)
            fail($sformatf("AW on ID %h while the previous write of that ID awaits its response", axi_awid));
          writes_in_flight[axi_awid]++;
          if (!axi_awid[0]) begin
            record_writes[axi_awid[3:1]]++;
            if (!command_window)
              eviction_writes[axi_awid[3:1]]++;
          end
          aw_queue.push_back(address);
        end else begin
          aw_held = 1;
          aw_previous = {axi_awid, axi_awaddr, axi_awlen};
        end
      end

      // Write data
      w_held = 0;
      if (axi_wvalid === 1'b1) begin
        if (axi_wready) begin
          beat.data = axi_wdata;
          beat.strb = axi_wstrb;
          beat.last = axi_wlast;
          w_queue.push_back(beat);
        end else begin
          w_held = 1;
          w_previous = {axi_wdata, axi_wstrb, axi_wlast};
        end
      end
      assemble_writes();

      // Read address
      ar_held = 0;
      if (axi_arvalid === 1'b1) begin
        if (axi_arready) begin
          place = decode(axi_araddr);
          check_slice_and_kind("AR", axi_arid, place, axi_araddr);
          if (axi_arsize !== 3'd5 || axi_arburst !== 2'b01)
            fail($sformatf("AR size %0d burst %0d", axi_arsize, axi_arburst));
          if (place.row && (axi_arlen !== 8'd3 || axi_araddr[6:0] !== 7'd0))
            fail($sformatf("row read at %h with ARLEN %0d", axi_araddr, axi_arlen));
          if (place.summary && (axi_arlen !== 8'd0 || axi_araddr[3:0] !== 4'd0))
            fail($sformatf("record read at %h with ARLEN %0d", axi_araddr, axi_arlen));
          if ((place.summary || place.row) && pending_writes.exists(place.key) && pending_writes[place.key] > 0)
            fail($sformatf("read of block (%0d,%0d) overtakes its own write-back", place.key[12:0],
                           place.key[25:13]));
          for (int id = 0; id < 16; id++)
            if (r_queue[id].size() > 0 && id[3:1] == axi_arid[3:1])
              fail($sformatf("slice %0d has a second read outstanding", axi_arid[3:1]));
          read.id = axi_arid;
          read.addr = axi_araddr;
          read.beats = int'(axi_arlen) + 1;
          read.sent = 0;
          read.data = '0;
          for (int k = 0; k < 2 * read.beats; k++)
            read.data[128 * k +: 128] = chunk({axi_araddr[39:5], 5'd0} + 40'(16 * k));
          read.due = cycle + rng.range(latency_min, latency_max);
          read.resp = rng.chance(error_percent) ? 2'b10 : 2'b00;
          r_queue[axi_arid].push_back(read);
        end else begin
          ar_held = 1;
          ar_previous = {axi_arid, axi_araddr, axi_arlen};
        end
      end

      // Write responses, out of order across IDs; L2 holds the data from the response on
      if (b_active) begin
        if (axi_bready !== 1'b1)
          fail("B with BREADY low: L2 left reset with core_rst_n before the spine's AXI4 master did");
        if (b_current.row)
          image.write_row(b_current.key, b_current.data);
        else
          image.write_record(b_current.key, b_current.data[127:0]);
        pending_writes[b_current.key]--;
        writes_in_flight[b_current.id]--;
        if (int'(b_current.id[3:1]) == answered_slice)
          answered_slice_responses.push_back(cycle);
        writes_done++;
        if (b_current.resp != 2'b00)
          note_error(b_current.addr);
        b_active = 0;
      end
      // An armed error pair holds write responses back until one can go with the first beat of a read
      if (!error_pair_armed && rng.chance(response_percent)) begin
        candidates.delete();
        for (int id = 0; id < 16; id++)
          if (b_queue[id].size() > 0 && b_queue[id][0].due <= cycle)
            candidates.push_back(id);
        if (candidates.size() > 0) begin
          pick = candidates[rng.range(0, candidates.size() - 1)];
          b_current = b_queue[pick].pop_front();
          b_active = 1;
          axi_bvalid <= 1'b1;
          axi_bid <= b_current.id;
          axi_bresp <= b_current.resp;
        end
      end

      // Read data, interleaved across IDs in some runs
      if (r_active) begin
        if (axi_rready !== 1'b1)
          fail("R beat with RREADY low: L2 left reset with core_rst_n before the spine's AXI4 master did");
        if (r_error_pending)
          note_error(r_error_addr);
        r_error_pending = 0;
        r_active = 0;
      end
      if (!error_expected && errors_this_edge.size() > 0) begin
        error_expected = 1;
        error_addresses = errors_this_edge;
      end
      errors_this_edge.delete();
      if (rng.chance(response_percent)) begin
        pick = -1;
        if (!interleave_reads && r_current >= 0 && r_queue[r_current].size() > 0 && r_queue[r_current][0].sent > 0)
          pick = r_current;
        if (pick < 0) begin
          candidates.delete();
          for (int id = 0; id < 16; id++)
            if (r_queue[id].size() > 0 && r_queue[id][0].due <= cycle)
              candidates.push_back(id);
          if (candidates.size() > 0)
            pick = candidates[rng.range(0, candidates.size() - 1)];
        end
        if (pick >= 0) begin
          index = r_queue[pick][0].sent;
          if (error_pair_armed && index == 0) begin
            candidates.delete();
            for (int id = 0; id < 16; id++)
              if (b_queue[id].size() > 0 && b_queue[id][0].due <= cycle)
                candidates.push_back(id);
            if (candidates.size() > 0) begin
              b_current = b_queue[candidates[0]].pop_front();
              b_current.resp = 2'b10;
              b_active = 1;
              axi_bvalid <= 1'b1;
              axi_bid <= b_current.id;
              axi_bresp <= b_current.resp;
              r_queue[pick][0].resp = 2'b10;
              error_pair_write_addr = b_current.addr;
              error_pair_armed = 0;
            end
          end
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(pick);
          axi_rdata <= r_queue[pick][0].data[256 * index +: 256];
          axi_rresp <= r_queue[pick][0].resp;
          axi_rlast <= index == r_queue[pick][0].beats - 1;
          r_active = 1;
          r_current = pick;
          r_error_pending = index == 0 && r_queue[pick][0].resp != 2'b00;
          r_error_addr = r_queue[pick][0].addr;
          r_queue[pick][0].sent++;
          if (r_queue[pick][0].sent == r_queue[pick][0].beats) begin
            void'(r_queue[pick].pop_front());
            reads_done++;
            r_current = -1;
          end
        end
      end

      axi_awready <= rng.chance(aw_ready_percent);
      axi_wready <= rng.chance(w_ready_percent);
      axi_arready <= rng.chance(ar_ready_percent);
    end

    // Export bus, which runs through core reset: out(c) = in(c - 8)
    if (export_valid_history.size() >= EXPORT_STAGES + 1) begin
      for (int column = 0; column < 2; column++) begin
        if (exp_out_valid[column] !== export_valid_history[0][column])
          fail($sformatf("exp_out_valid[%0d] is %b, expected %b", column, exp_out_valid[column],
                         export_valid_history[0][column]));
        if (export_valid_history[0][column] === 1'b1) begin
          export_last_data[column] = export_data_history[0][512 * column +: 512];
          export_seen[column] = 1;
        end
        if (export_seen[column] && exp_out_data[512 * column +: 512] !== export_last_data[column])
          fail($sformatf("exp_out_data of column %0d differs from the last valid beat 8 cycles earlier", column));
      end
      void'(export_valid_history.pop_front());
      void'(export_data_history.pop_front());
    end
    for (int k = 0; k < 8; k++)
      random_data[128 * k +: 128] = rng.wide128();
    case (export_mode)
      0: random_valid = 2'b00;
      2: random_valid = 2'b11;
      default: random_valid = {rng.chance(50), rng.chance(50)};
    endcase
    exp_in_valid <= random_valid;
    exp_in_data <= random_data;
    export_valid_history.push_back(random_valid);
    export_data_history.push_back(random_data);

    // Activity: data and address bits of the ports that change from one cycle to the next, plus one for
    // every quad taken, summed over a sliding window of ACTIVITY_WINDOW cycles
    toggles = $countones(quad_data ^ previous_quad_data) + $countones(quad_valid & quad_ready)
              + $countones(exp_in_data ^ previous_exp_in) + $countones(exp_out_data ^ previous_exp_out)
              + $countones(exp_in_valid ^ previous_exp_valid) + $countones(axi_wdata ^ previous_wdata)
              + $countones(axi_rdata ^ previous_rdata) + $countones(axi_awaddr ^ previous_awaddr)
              + $countones(axi_araddr ^ previous_araddr);
    previous_quad_data = quad_data;
    previous_exp_in = exp_in_data;
    previous_exp_out = exp_out_data;
    previous_exp_valid = exp_in_valid;
    previous_wdata = axi_wdata;
    previous_rdata = axi_rdata;
    previous_awaddr = axi_awaddr;
    previous_araddr = axi_araddr;
    if (activity_on) begin
      activity_sum = activity_sum - activity_ring[activity_fill % ACTIVITY_WINDOW] + toggles;
      activity_ring[activity_fill % ACTIVITY_WINDOW] = toggles;
      activity_fill++;
      if (activity_fill >= ACTIVITY_WINDOW && activity_sum > activity_best) begin
        activity_best = activity_sum;
        activity_best_end = $realtime;
      end
    end
  end

  initial r_current = -1;

  // AXI4 request valids while core_rst_n is low. The pin is ARESETn of L2 as well, so the valids must be 0
  // from just after it falls, not only once the synchronized reset reaches the master's registers.
  int reset_edges;
  bit reset_valid_failed;

  function automatic void check_reset_valids(string point);
    if (reset_valid_failed || core_rst_n !== 1'b0)
      return;
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
      reset_valid_failed = 1;
      fail($sformatf("core_rst_n low, %s: axi_arvalid %b axi_awvalid %b axi_wvalid %b, expected all 0", point,
                     axi_arvalid, axi_awvalid, axi_wvalid));
    end
  endfunction

  initial begin
    reset_edges = 0;
    reset_valid_failed = 0;
  end

  always @(negedge core_rst_n) begin
    reset_edges = 0;
    reset_valid_failed = 0;
    #0.05;
    check_reset_valids("0.05 ns after it fell");
  end

  always @(posedge core_clk) begin
    #0.05;
    if (core_rst_n === 1'b0) begin
      reset_edges++;
      check_reset_valids($sformatf("0.05 ns after core edge %0d of the reset", reset_edges));
    end
  end

  // Error responses taken at one edge; the first such edge since STATUS.axi_error was cleared loads ERROR_ADDR
  function automatic void note_error(logic [39:0] address);
    axi_errors_sent++;
    errors_this_edge.push_back(address);
  endfunction

  // Pairs taken in one cycle go into the model in the order that L2 shows. The first one taken rewrites the
  // block, and the second, at the same depth, is rejected.
  function automatic void order_unordered(string label);
    quad_t first;
    quad_t second;
    logic [127:0] record;
    for (int i = 0; i + 1 < unordered_quads.size(); i += 2) begin
      first = unordered_quads[i];
      second = unordered_quads[i + 1];
      if (unordered_cycles[i] != unordered_cycles[i + 1])
        fail($sformatf("%s: the two quads of block (%0d,%0d) were taken %0d cycles apart, not in one cycle", label,
                       first.x[12:0], first.y[12:0], unordered_cycles[i + 1] - unordered_cycles[i]));
      record = image.record(quad_key(first));
      if (record[95:64] === second.prim_id) begin
        first = unordered_quads[i + 1];
        second = unordered_quads[i];
      end else if (record[95:64] !== first.prim_id) begin
        fail($sformatf("%s: block (%0d,%0d) shows identifier %h, neither quad of its pair", label, first.x[12:0],
                       first.y[12:0], record[95:64]));
      end
      void'(model[slice_of(quad_key(first))].apply(first));
      void'(model[slice_of(quad_key(second))].apply(second));
    end
    unordered_quads.delete();
    unordered_cycles.delete();
  endfunction

  // L2 against the model of every slice
  function automatic void check_image(string label);
    int mismatches;
    order_unordered(label);
    mismatches = 0;
    for (int s = 0; s < SLICES; s++)
      mismatches += model[s].check_image($sformatf("%s, slice %0d", label, s), 4);
    if (mismatches != 0)
      fail($sformatf("%s: L2 differs from the model in %0d places", label, mismatches));
  endfunction

  // AHB-Lite master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          foreign;
    int          tag;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t ahb_address_item;
  ahb_request_t ahb_data_item;
  bit           ahb_address_phase;
  bit           ahb_data_phase;
  bit           ahb_error_first;
  int           ahb_next_tag;
  bit           ahb_done[int];
  logic [31:0]  ahb_rdata[int];
  bit           ahb_error[int];
  bit           ahb_lost[int];
  int           ahb_gap_percent;
  int           foreign_percent;
  bit           foreign_active;
  logic         foreign_ready;
  int           foreign_wait;
  logic [3:0]   fabric_pin_history;
  bit           fabric_release_check;
  int           ahb_wait_states;
  logic [31:0]  hrdata_previous;
  bit           hrdata_steady;

  assign ahb_hready = foreign_active ? foreign_ready : ahb_hreadyout;

  initial begin
    ahb_address_phase = 0;
    ahb_data_phase = 0;
    ahb_error_first = 0;
    ahb_next_tag = 0;
    ahb_gap_percent = 0;
    foreign_percent = 0;
    foreign_active = 0;
    foreign_ready = 1'b1;
    foreign_wait = 0;
    fabric_pin_history = 4'b1111;
    fabric_release_check = 0;
    ahb_wait_states = 0;
    hrdata_steady = 0;
  end

  always @(posedge fabric_clk) begin
    ahb_request_t item;
    fabric_cycle++;
    fabric_pin_history = {fabric_pin_history[2:0], fabric_rst_n};

    // HRDATA may change only at an edge inside one of our own data phases, or while the pin is low
    if (hrdata_steady && ahb_hrdata !== hrdata_previous)
      fail($sformatf("ahb_hrdata changed from %h to %h between data phases", hrdata_previous, ahb_hrdata));
    hrdata_previous = ahb_hrdata;
    hrdata_steady = fabric_rst_n && !(ahb_data_phase && !ahb_data_item.foreign && ahb_hready !== 1'b1);

    if (!fabric_rst_n) begin
      // While the pin is low the slave takes nothing and shows ready
      if (fabric_pin_history[1] == 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("HREADYOUT %b HRESP %b while fabric_rst_n is low", ahb_hreadyout, ahb_hresp));
      if (ahb_address_phase)
        ahb_lost[ahb_address_item.tag] = 1;
      if (ahb_data_phase)
        ahb_lost[ahb_data_item.tag] = 1;
      ahb_address_phase = 0;
      ahb_data_phase = 0;
      ahb_error_first = 0;
      foreign_active <= 0;
      foreign_ready <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      fabric_release_check = 1;
    end else begin
      if (fabric_release_check) begin
        fabric_release_check = 0;
        if (ahb_hreadyout !== 1'b0)
          fail("HREADYOUT is not 0 in the first fabric cycle after fabric_rst_n rises");

        // A transfer waiting across the reset starts in the first cycle after it, whatever HREADY shows
        if (ahb_queue.size() > 0) begin
          item = ahb_queue.pop_front();
          ahb_address_item = item;
          ahb_address_phase = 1;
          ahb_hsel <= 1'b1;
          ahb_htrans <= HTRANS_NONSEQ;
          ahb_haddr <= item.addr;
          ahb_hwrite <= item.write;
          ahb_hsize <= item.size;
        end
      end else if (ahb_hready === 1'b1) begin
        // The data phase ends here
        if (ahb_data_phase) begin
          if (ahb_data_item.foreign) begin
            foreign_active <= 0;
          end else begin
            if (ahb_hresp === 1'b1 && !ahb_error_first)
              fail($sformatf("ERROR response to %h without its first cycle", ahb_data_item.addr));
            ahb_rdata[ahb_data_item.tag] = ahb_hrdata;
            ahb_error[ahb_data_item.tag] = ahb_hresp === 1'b1;
            ahb_done[ahb_data_item.tag] = 1;

            // L2 is checked at the first quad taken after a command's write completes
            if (ahb_data_item.write && ahb_data_item.addr == REG_COMMAND && ahb_hresp !== 1'b1
                && ahb_data_item.wdata[1:0] != 2'b00) begin
              command_check_armed = 1;
              command_invalidates = ahb_data_item.wdata[1];
              command_closed_from = cycle + 5;
              command_accepts.delete();
            end
          end
        end
        ahb_error_first = 0;

        // The address phase moves to the data phase
        ahb_data_phase = ahb_address_phase;
        ahb_data_item = ahb_address_item;
        if (ahb_data_phase) begin
          ahb_hwdata <= ahb_data_item.write ? ahb_data_item.wdata : 32'hBAD0_BAD0;
          if (ahb_data_item.foreign) begin
            foreign_wait = rng.range(0, 4);
            foreign_active <= 1;
            foreign_ready <= foreign_wait == 0;
          end
        end

        // A new address phase
        ahb_address_phase = 0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
        ahb_haddr <= 12'(rng.next32());
        ahb_hwrite <= rng.chance(50);
        if (ahb_queue.size() > 0 && !rng.chance(ahb_gap_percent)) begin
          if (rng.chance(foreign_percent)) begin
            item.foreign = 1;
            item.tag = -1;
            item.write = rng.chance(50);
            item.addr = 12'(rng.next32());
            item.wdata = rng.next32();
            item.size = 3'b010;
          end else begin
            item = ahb_queue.pop_front();
          end
          ahb_address_item = item;
          ahb_address_phase = 1;
          ahb_hsel <= !item.foreign;
          ahb_htrans <= HTRANS_NONSEQ;
          ahb_haddr <= item.addr;
          ahb_hwrite <= item.write;
          ahb_hsize <= item.size;
        end
      end else begin
        ahb_wait_states++;
        if (ahb_data_phase && ahb_data_item.foreign) begin
          if (foreign_wait > 0)
            foreign_wait--;
          foreign_ready <= foreign_wait == 0;
        end else if (ahb_hresp === 1'b1) begin
          if (ahb_error_first)
            fail("ERROR response longer than two cycles");
          ahb_error_first = 1;
        end
        if (ahb_hresp !== 1'b1)
          ahb_error_first = 0;
      end
    end
  end

  // Transfers queued together go out back to back
  function automatic int ahb_post(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'b010);
    ahb_request_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.size = size;
    item.foreign = 0;
    item.tag = ahb_next_tag;
    ahb_next_tag++;
    ahb_done[item.tag] = 0;
    ahb_lost[item.tag] = 0;
    ahb_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic ahb_wait(input int tag, input logic [11:0] addr, output logic [31:0] rdata, output bit error,
                          output bit lost);
    longint start;
    start = fabric_cycle;
    while (!ahb_done[tag] && !ahb_lost[tag]) begin
      @(posedge fabric_clk);
      if (fabric_cycle - start > 20000) begin
        fail($sformatf("AHB access to %h not answered", addr));
        break;
      end
    end
    rdata = ahb_rdata.exists(tag) ? ahb_rdata[tag] : 32'hX;
    error = ahb_error.exists(tag) ? ahb_error[tag] : 1'b1;
    lost = ahb_lost[tag];
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit lost,
                            input logic [2:0] size = 3'b010);
    ahb_wait(ahb_post(write, addr, wdata, size), addr, rdata, error, lost);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] wdata, string label);
    logic [31:0] rdata;
    bit error;
    bit lost;
    ahb_access(1, addr, wdata, rdata, error, lost);
    if (error || lost)
      fail($sformatf("%s: write of %h to %h failed", label, wdata, addr));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] rdata, input string label);
    bit error;
    bit lost;
    ahb_access(0, addr, 32'd0, rdata, error, lost);
    if (error || lost)
      fail($sformatf("%s: read of %h failed", label, addr));
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string label);
    logic [31:0] rdata;
    ahb_read(addr, rdata, label);
    if (rdata !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, addr, rdata, expected));
  endtask

  task automatic ahb_expect_error(bit write, logic [11:0] addr, logic [2:0] size, string label);
    logic [31:0] rdata;
    bit error;
    bit lost;
    ahb_access(write, addr, 32'h5555_AAAA, rdata, error, lost, size);
    if (!error || lost)
      fail($sformatf("%s: access to %h size %0d ended without ERROR", label, addr, size));
  endtask

  // Configuration and commands
  task automatic write_bases();
    ahb_write(REG_SUMMARY_BASE_LO, summary_base[31:0], "bases");
    ahb_write(REG_SUMMARY_BASE_HI, {24'd0, summary_base[39:32]}, "bases");
    ahb_write(REG_REFINE_BASE_LO, refine_base[31:0], "bases");
    ahb_write(REG_REFINE_BASE_HI, {24'd0, refine_base[39:32]}, "bases");
    bases_written = 1;
  endtask

  task automatic check_bases(string label);
    ahb_expect(REG_SUMMARY_BASE_LO, {summary_base[31:4], 4'd0}, label);
    ahb_expect(REG_SUMMARY_BASE_HI, {24'd0, summary_base[39:32]}, label);
    ahb_expect(REG_REFINE_BASE_LO, {refine_base[31:7], 7'd0}, label);
    ahb_expect(REG_REFINE_BASE_HI, {24'd0, refine_base[39:32]}, label);
  endtask

  // Poll until the core domain answers, then until the slices have cleared
  task automatic wait_core_ready(string label);
    logic [31:0] rdata;
    bit error;
    bit lost;
    longint start;
    start = fabric_cycle;
    do begin
      ahb_access(0, REG_FABRIC_STATUS, 32'd0, rdata, error, lost);
      if (fabric_cycle - start > 5000) begin
        fail($sformatf("%s: core domain stays in reset", label));
        break;
      end
    end while (error || lost || rdata[0]);
  endtask

  task automatic wait_clear_done(string label);
    logic [31:0] rdata;
    longint start;
    start = fabric_cycle;
    do begin
      ahb_read(REG_STATUS, rdata, label);
      if (fabric_cycle - start > 5000) begin
        fail($sformatf("%s: slices stay clearing", label));
        break;
      end
    end while (rdata[1]);
  endtask

  int  misses_base[SLICES];
  bit  misses_exact;

  function automatic void reload_models();
    for (int s = 0; s < SLICES; s++) begin
      model[s].reload();
      misses_base[s] = 0;
      record_writes[s] = 0;
      eviction_writes[s] = 0;
    end
    misses_exact = 1;
    command_window = 0;
  endfunction

  task automatic startup();
    #9.3;
    fabric_rst_n = 1'b1;
    #7.1;
    core_rst_n = 1'b1;
    wait_core_ready("startup");
    ahb_expect(REG_ID, 32'h5642_5701, "startup");
    ahb_expect(REG_SCRATCH, 32'd0, "startup");
    ahb_expect(REG_SUMMARY_BASE_LO, 32'd0, "startup");
    write_bases();
    check_bases("startup");
    wait_clear_done("startup");
    reload_models();
    raster_pause = 0;
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int timeout = 40000);
    longint start;
    start = cycle;
    while (specs_left() > 0 || quad_valid != 8'd0) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d quads not taken in %0d cycles", specs_left(), timeout));
        break;
      end
    end
  endtask

  // A command through AHB, polled on STATUS; L2 is checked once it is done
  task automatic command(logic [31:0] value, string label);
    logic [31:0] rdata;
    bit error;
    bit lost;
    command_label = label;
    command_window = 1;
    ahb_access(1, REG_COMMAND, value, rdata, error, lost);
    if (error || lost) begin
      fail($sformatf("%s: COMMAND write failed", label));
      return;
    end
    finish_command(value, label);
  endtask

  task automatic finish_command(logic [31:0] value, string label);
    logic [31:0] rdata;
    longint start;
    longint read_start;
    longint running_seen;
    command_label = label;
    start = fabric_cycle;
    running_seen = -1;
    do begin
      read_start = cycle;
      ahb_read(REG_STATUS, rdata, label);
      if (rdata[0])
        running_seen = read_start;
      if (fabric_cycle - start > 20000) begin
        fail($sformatf("%s: command never ends", label));
        break;
      end
    end while (rdata[0]);
    command_window = 0;
    command_running_seen = running_seen;
    check_quads_held(label, running_seen);
    if (command_check_armed) begin
      command_check_armed = 0;
      check_image({label, ", when STATUS shows it done"});
      command_over();
    end
    $display("%s: command done at cycle %0d, %0d quads taken", label, cycle, total_accepted);
  endtask

  // quad_ready is 0 from 5 cycles after the COMMAND write until STATUS bit 0 falls, and running_seen is the
  // start of an access that still found the command running
  function automatic void check_quads_held(string label, longint running_seen);
    foreach (command_accepts[i])
      if (command_accepts[i] >= command_closed_from && command_accepts[i] <= running_seen)
        fail($sformatf("%s: a quad was taken %0d cycles after the COMMAND write, while the command ran", label,
                       command_accepts[i] - command_closed_from + 5));
  endfunction

  // After an invalidate every block misses again on its next touch
  bit command_invalidates;

  function automatic void command_over();
    if (command_invalidates) begin
      misses_exact = 0;
      for (int s = 0; s < SLICES; s++) begin
        misses_base[s] += model[s].distinct_touched();
        model[s].clear_cache_view();
      end
    end
  endfunction

  // Every slice's STATUS shows an empty pipeline
  task automatic wait_slices_idle(string label);
    logic [31:0] rdata;
    longint start;
    start = cycle;
    for (int s = 0; s < SLICES; s++) begin
      do begin
        ahb_read(12'h400 + 12'(s * 12'h80) + 12'd32, rdata, label);
        if (cycle - start > 20000) begin
          fail($sformatf("%s: slice %0d stays busy", label, s));
          break;
        end
      end while (rdata[2]);
    end
  endtask

  // Counters of every slice against the model, with traffic stopped
  task automatic check_counters(string label, bit all_words);
    logic [31:0] value;
    logic [11:0] window;
    int misses;
    for (int s = 0; s < SLICES; s++) begin
      window = 12'h400 + 12'(s * 12'h80);
      ahb_read(window + 12'd0, value, label);
      if (value != model[s].quads)
        fail($sformatf("%s: slice %0d QUADS is %0d, model %0d", label, s, value, model[s].quads));
      ahb_read(window + 12'd4, value, label);
      if (value != model[s].rejects)
        fail($sformatf("%s: slice %0d REJECTS is %0d, model %0d", label, s, value, model[s].rejects));
      if (!all_words)
        continue;
      ahb_read(window + 12'd8, value, label);
      if (value != model[s].per_sample)
        fail($sformatf("%s: slice %0d PER_SAMPLE is %0d, model %0d", label, s, value, model[s].per_sample));
      ahb_read(window + 12'd12, value, label);
      if (value != model[s].allocations)
        fail($sformatf("%s: slice %0d ALLOCATIONS is %0d, model %0d", label, s, value, model[s].allocations));
      ahb_read(window + 12'd16, value, label);
      if (value != model[s].collapses)
        fail($sformatf("%s: slice %0d COLLAPSES is %0d, model %0d", label, s, value, model[s].collapses));
      ahb_read(window + 12'd20, value, label);
      misses = int'(value);
      if (misses < misses_base[s] + model[s].distinct_touched())
        fail($sformatf("%s: slice %0d MISSES is %0d, below its %0d first touches", label, s, misses,
                       misses_base[s] + model[s].distinct_touched()));
      if (misses_exact && model[s].misses_exact() && misses != model[s].distinct_touched())
        fail($sformatf("%s: slice %0d MISSES is %0d, expected %0d", label, s, misses, model[s].distinct_touched()));

      // Every record write outside a command is a counted victim, and a command's write-backs are not counted
      ahb_read(window + 12'd24, value, label);
      if (value < eviction_writes[s] || value > record_writes[s])
        fail($sformatf("%s: slice %0d EVICTIONS is %0d, expected %0d to %0d from the record writes", label, s, value,
                       eviction_writes[s], record_writes[s]));
    end
  endtask

  task automatic final_check(string label, bit all_words);
    wait_sent();
    command(32'd1, label);
    check_counters(label, all_words);
    ahb_expect(REG_STATUS, {29'd0, error_expected, 2'b00}, label);
  endtask

  // Block pools: sixteen tiles, two for each slice, and alias tiles 32 tiles to the east
  logic [8:0] base_tx;
  logic [8:0] base_ty;

  function automatic logic [25:0] tile_block(int tile, int offset_x, int offset_y);
    logic [12:0] bx;
    logic [12:0] by;
    bx = 13'(16 * (int'(base_tx) + tile % 8 + 32 * (tile / 16)) + offset_x);
    by = 13'(16 * (int'(base_ty) + (tile / 8) % 2) + offset_y);
    return {by, bx};
  endfunction

  // The tile of slice s in row r of the pool
  function automatic int slice_tile(int slice, int row);
    for (int t = 0; t < 8; t++)
      if (slice_of(tile_block(t + 8 * row, 0, 0)) == slice)
        return t + 8 * row;
    return 0;
  endfunction

  function automatic logic [25:0] rotation_block(int tile, int k);
    int bank;
    int n;
    bank = k % 4;
    n = (k / 4) % 4;
    return tile_block(tile, (bank & 1) + 2 * (n & 1) + 4 * (n >> 1), (bank >> 1) + 2 * (n >> 1));
  endfunction

  // Sixteen blocks from each of the sixteen tiles, so most quads hit
  function automatic logic [25:0] random_pool_key(int alias_percent);
    return tile_block(rng.range(0, 15) + (rng.chance(alias_percent) ? 16 : 0), rng.range(0, 3), rng.range(0, 3));
  endfunction

  function automatic aim_e random_aim();
    int pick;
    pick = rng.range(0, 99);
    if (pick < 25)
      return AIM_FRONT_FULL;
    if (pick < 55)
      return AIM_PARTIAL;
    if (pick < 75)
      return AIM_BEHIND;
    if (pick < 93)
      return AIM_RANDOM;
    if (pick < 97)
      return AIM_EMPTY;
    return AIM_EXTREME;
  endfunction

  task automatic memory_timing(int ready, int respond, int low, int high, bit interleave);
    aw_ready_percent = ready;
    w_ready_percent = ready;
    ar_ready_percent = ready;
    response_percent = respond;
    latency_min = low;
    latency_max = high;
    interleave_reads = interleave;
  endtask

  task automatic preload_blocks(int count);
    logic [25:0] key;
    logic [31:0] depth[SAMPLES];
    logic [31:0] id[SAMPLES];
    for (int i = 0; i < count; i++) begin
      key = random_pool_key(0);
      case (rng.range(0, 3))
        0: image.write_record(key, pack_record(STATE_INVALID, rng.next32(), rng.next32(), rng.next32()) |
                                   {30'(rng.next32()), 98'd0});
        1: image.write_record(key, pack_record(2'd3, rng.next32(), rng.next32(), rng.next32()));
        default: begin
          for (int s = 0; s < SAMPLES; s++) begin
            depth[s] = image.far_depth - 32'(rng.range(0, 1 << 20));
            id[s] = rng.next32();
          end
          image.preload_refined(key, depth, id, image.far_depth, rng.next32());
        end
      endcase
    end
  endtask

  // Least over the ports of quads taken per 1,000 cycles, counted from the given marks
  function automatic int least_rate(longint mark[PORTS], int cycles);
    longint least;
    least = cycles;
    for (int p = 0; p < PORTS; p++)
      if (port_accepted[p] - mark[p] < least)
        least = port_accepted[p] - mark[p];
    return int'(least * 1000 / cycles);
  endfunction

  int rewrite_serial;

  // Uniform rewrites of the second tile of every slice, one quad a cycle on each port, the chosen blocks in a
  // fresh random order on every pass. Quad i lies at 0x8000_0000 - i, in front of every earlier one.
  task automatic random_rewrites(int x_step, int y_step, int window_end, output int rate);
    logic [25:0] blocks[$];
    logic [25:0] swap;
    longint mark[PORTS];
    int pick;
    int serial;
    for (int s = 0; s < SLICES; s++) begin
      serial = rewrite_serial;
      blocks.delete();
      for (int y = 0; y < 16; y += y_step)
        for (int x = 0; x < 16; x += x_step)
          blocks.push_back(tile_block(slice_tile(s, 1), x, y));

      // Enough passes to offer a quad in every cycle of the window
      repeat (window_end / blocks.size() + 1) begin
        for (int k = blocks.size() - 1; k > 0; k--) begin
          pick = rng.range(0, k);
          swap = blocks[k];
          blocks[k] = blocks[pick];
          blocks[pick] = swap;
        end
        foreach (blocks[k]) begin
          push_fixed(s, flat_quad(blocks[k], 32'h8000_0000 - 32'(serial), 32'(serial)), 0);
          serial++;
        end
      end
    end
    rewrite_serial = serial;

    wait_core_cycles(200);
    for (int p = 0; p < PORTS; p++)
      mark[p] = port_accepted[p];
    wait_core_cycles(window_end - 200);
    rate = least_rate(mark, window_end - 200);

    // Quads not yet offered are dropped, so the slower streams do not drain long after their window
    for (int p = 0; p < PORTS; p++)
      port_specs[p].delete();
    wait_sent();
  endtask

  // Runs
  task automatic run_workload();
    longint mark[PORTS];
    int summary_rate;
    int refine_rate;
    int random_rate;
    int two_bank_rate;
    int one_bank_rate;
    memory_timing(100, 100, 4, 12, 0);
    export_mode = 0;
    watchdog_cycles = 50000;

    // The second tile of every slice is uniform at the far plane in L2
    for (int s = 0; s < SLICES; s++)
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          image.write_record(tile_block(slice_tile(s, 1), x, y),
                             pack_record(STATE_UNIFORM, FAR_DEPTH, FAR_DEPTH, 32'(256 * s + 16 * y + x)));
    startup();

    // Warm sixteen blocks of one tile in every slice, each port feeding its own slice
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 16; k++)
        push(rotation_block(slice_tile(s, 0), k), AIM_FRONT_FULL);
    wait_sent();
    wait_core_cycles(600);

    // Summary phase: uniform rewrites and rejects, one quad a cycle in every slice
    activity_on = 1;
    for (int i = 0; i < 1300; i++)
      for (int s = 0; s < SLICES; s++)
        push(rotation_block(slice_tile(s, 0), i % 16), rng.chance(70) ? AIM_FRONT_FULL : AIM_BEHIND);
    wait_core_cycles(200);
    for (int p = 0; p < PORTS; p++)
      mark[p] = port_accepted[p];
    wait_core_cycles(1000);
    summary_rate = least_rate(mark, 1000);
    wait_sent();

    // Peak phase: partly covered quads into refined blocks, export bus toggling at 50%
    export_mode = 2;
    for (int i = 0; i < 680; i++)
      for (int s = 0; s < SLICES; s++)
        push(rotation_block(slice_tile(s, 0), i % 16), AIM_PARTIAL);
    wait_core_cycles(300);
    for (int p = 0; p < PORTS; p++)
      mark[p] = port_accepted[p];
    wait_core_cycles(1000);
    refine_rate = least_rate(mark, 1000);
    wait_sent();
    activity_on = 0;
    export_mode = 1;

    // Random phase: fill and cache the second tile of every slice, one quad a block
    for (int s = 0; s < SLICES; s++)
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          push_fixed(s, flat_quad(tile_block(slice_tile(s, 1), x, y), 32'hC000_0000, rng.next32()), 0);
    wait_sent();
    wait_slices_idle("random phase fill");

    // Uniform rewrites in random order over four banks, then over banks 0 and 2 (even x), then bank 0 alone
    rewrite_serial = 0;
    random_rewrites(1, 1, 2600, random_rate);
    random_rewrites(2, 1, 1200, two_bank_rate);
    random_rewrites(2, 2, 1200, one_bank_rate);

    $display("FIGURE quads_per_kcycle %0d", summary_rate < random_rate ? summary_rate : random_rate);
    $display("FIGURE quads_per_kcycle_rotating %0d", summary_rate);
    $display("FIGURE quads_per_kcycle_random %0d", random_rate);
    $display("FIGURE quads_per_kcycle_two_banks %0d", two_bank_rate);
    $display("FIGURE quads_per_kcycle_one_bank %0d", one_bank_rate);
    $display("FIGURE refine_quads_per_kcycle %0d", refine_rate);
    $display("FIGURE peak_from_ns %.3f", activity_best_end - ACTIVITY_WINDOW * period_ns);
    $display("FIGURE peak_to_ns %.3f", activity_best_end);
    final_check("workload", 1);
  endtask

  task automatic run_random();
    memory_timing(rng.range(40, 90), rng.range(40, 90), 2, 30, 0);
    ahb_gap_percent = 30;
    foreign_percent = 20;
    preload_blocks(32);
    startup();
    register_checks();
    address_and_row_fills();
    for (int i = 0; i < 700; i++)
      push(random_pool_key(10), random_aim(), rng.chance(10) ? rng.range(1, 4) : 0);
    final_check("random", 1);
  endtask

  // Each slice fills a block and its complement, so that every bit of x and y crosses the spine as both 0
  // and 1, and fills a block that L2 holds refined, so that its row comes back through the read splitter
  task automatic address_and_row_fills();
    logic [12:0] bx;
    logic [12:0] by;
    logic [25:0] key;
    logic [31:0] depth[SAMPLES];
    logic [31:0] id[SAMPLES];
    for (int s = 0; s < SLICES; s++) begin
      bx = 13'(rng.next32());
      by = 13'(rng.next32());
      by[6:4] = bx[6:4] ^ 3'(s);
      push({by, bx}, AIM_FRONT_FULL);
      push({~by, ~bx}, AIM_FRONT_FULL);
      bx = 13'(rng.next32());
      by = 13'(rng.next32());
      by[6:4] = bx[6:4] ^ 3'(s);
      key = {by, bx};
      for (int sample = 0; sample < SAMPLES; sample++) begin
        depth[sample] = image.far_depth - 32'(rng.range(0, 1 << 20));
        id[sample] = rng.next32();
      end
      image.preload_refined(key, depth, id, image.far_depth, rng.next32());
      push(key, AIM_PARTIAL);
    end
    wait_sent();
  endtask

  // Register map, errors and stalls on the AHB side
  task automatic register_checks();
    logic [31:0] rdata;
    bit error;
    bit lost;
    ahb_write(REG_SCRATCH, 32'hA5A5_0F0F, "scratch");
    ahb_expect(REG_SCRATCH, 32'hA5A5_0F0F, "scratch");
    ahb_write(REG_ID, 32'h0, "ID write");
    ahb_expect(REG_ID, 32'h5642_5701, "ID after write");
    ahb_expect(REG_FABRIC_STATUS, 32'd0, "fabric status");
    ahb_expect(REG_COMMAND, 32'd0, "COMMAND read");
    ahb_expect(REG_ERROR_ADDR_LO, 32'd0, "error address");
    ahb_expect(REG_ERROR_ADDR_HI, 32'd0, "error address");
    ahb_expect_error(0, 12'h00C, 3'b010, "unmapped word");
    ahb_expect_error(1, 12'h030, 3'b010, "unmapped word");
    ahb_expect_error(0, 12'h3FC, 3'b010, "unmapped word");
    ahb_expect_error(0, REG_SCRATCH, 3'b000, "byte read");
    ahb_expect_error(1, REG_SCRATCH, 3'b001, "halfword write");
    ahb_expect_error(0, REG_SCRATCH + 12'd2, 3'b010, "misaligned read");
    ahb_expect_error(1, 12'h400 + 12'd36, 3'b010, "slice COMMAND write");
    ahb_expect(REG_SCRATCH, 32'hA5A5_0F0F, "scratch after errors");
    ahb_expect(12'h400 + 12'h80 * 12'd3 + 12'd40, 32'd0, "reserved slice word");
    check_bases("after errors");
    back_to_back_accesses();
  endtask

  // Transfers queued together, so that each address phase overlaps the data phase before it. A fabric read
  // right behind a core read ends while the core's acknowledge may still be high in the slave's synchronizer,
  // and the idle gaps before the pairs move the phase between the clocks. A read right behind a write of the
  // same register must see the written value.
  task automatic back_to_back_accesses();
    int first;
    int second;
    int saved_gap_percent;
    int saved_foreign_percent;
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit lost;
    saved_gap_percent = ahb_gap_percent;
    saved_foreign_percent = foreign_percent;
    ahb_gap_percent = 0;
    foreign_percent = 0;

    // Core read, then fabric read
    for (int pair = 0; pair < 24; pair++) begin
      repeat (pair % 6) @(posedge fabric_clk);
      first = ahb_post(0, REG_REFINE_BASE_LO, 32'd0);
      second = ahb_post(0, REG_SCRATCH, 32'd0);
      ahb_wait(first, REG_REFINE_BASE_LO, rdata, error, lost);
      if (error || lost || rdata !== {refine_base[31:7], 7'd0})
        fail($sformatf("core read %0d of a back-to-back pair gave %h (error %b)", pair, rdata, error));
      ahb_wait(second, REG_SCRATCH, rdata, error, lost);
      if (error || lost || rdata !== 32'hA5A5_0F0F)
        fail($sformatf("fabric read %0d of a back-to-back pair gave %h (error %b)", pair, rdata, error));
    end

    // Write, then read of the same register
    for (int round = 0; round < 2; round++) begin
      value = rng.next32();
      first = ahb_post(1, REG_SCRATCH, value);
      second = ahb_post(0, REG_SCRATCH, 32'd0);
      ahb_wait(first, REG_SCRATCH, rdata, error, lost);
      ahb_wait(second, REG_SCRATCH, rdata, error, lost);
      if (error || lost || rdata !== value)
        fail($sformatf("SCRATCH read right behind its write gave %h, written %h", rdata, value));
      first = ahb_post(1, REG_SUMMARY_BASE_LO, value);
      second = ahb_post(0, REG_SUMMARY_BASE_LO, 32'd0);
      ahb_wait(first, REG_SUMMARY_BASE_LO, rdata, error, lost);
      ahb_wait(second, REG_SUMMARY_BASE_LO, rdata, error, lost);
      if (error || lost || rdata !== {value[31:4], 4'd0})
        fail($sformatf("SUMMARY_BASE_LO read right behind its write gave %h, written %h", rdata, value));
    end
    ahb_write(REG_SCRATCH, 32'hA5A5_0F0F, "scratch");
    ahb_write(REG_SUMMARY_BASE_LO, summary_base[31:0], "bases");
    ahb_gap_percent = saved_gap_percent;
    foreign_percent = saved_foreign_percent;
  endtask

  // For each slice in turn, all eight ports stream uniform rewrites to it, each port to a cached block of
  // its own tile, and round robin must give every port one quad in eight
  task automatic shared_slice_streams();
    logic [8:0]  tx;
    logic [8:0]  ty;
    logic [25:0] blocks[PORTS][SLICES];
    longint      mark[PORTS];
    longint      total;
    longint      share;
    quad_spec_t  spec;
    wait_sent();
    for (int p = 0; p < PORTS; p++)
      for (int slice = 0; slice < SLICES; slice++) begin
        ty = base_ty + 9'(4 + p);
        tx = {base_tx[8:3] + 6'd6, ty[2:0] ^ 3'(slice)};
        blocks[p][slice] = {ty, 4'd0, tx, 4'(p)};
      end

    // Warm the blocks
    spec.aim = AIM_FRONT_FULL;
    spec.delay = 0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int p = 0; p < PORTS; p++) begin
        spec.key = blocks[p][slice];
        port_specs[p].push_back(spec);
      end
    wait_sent();
    wait_slices_idle("shared slices");

    // One slice at a time
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < PORTS; p++) begin
          spec.key = blocks[p][slice];
          port_specs[p].push_back(spec);
        end
      wait_core_cycles(60);
      for (int p = 0; p < PORTS; p++)
        mark[p] = port_accepted[p];
      wait_core_cycles(200);
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += port_accepted[p] - mark[p];
      share = total / PORTS;
      for (int p = 0; p < PORTS; p++)
        if (port_accepted[p] - mark[p] < share - 3 || port_accepted[p] - mark[p] > share + 3)
          fail($sformatf("port %0d had %0d of %0d quads to slice %0d in 200 cycles, round robin gives %0d", p,
                         port_accepted[p] - mark[p], total, slice, share));
      $display("shared slice %0d: %0d quads in 200 cycles over %0d ports", slice, total, PORTS);
      wait_sent();
    end
  endtask

  // Same-bank runs of summary writers, then per-sample quads at both row-slot parities among them
  task automatic run_same_bank();
    int tile;
    memory_timing(70, 70, 3, 12, 0);
    startup();
    for (int pass = 0; pass < 6; pass++) begin
      for (int s = 0; s < SLICES; s++) begin
        tile = slice_tile(s, pass % 2);
        for (int k = 0; k < 12; k++)
          push(tile_block(tile, 2 * (k % 6), 2 * (k / 6)), pass < 2 ? AIM_FRONT_FULL : random_aim(),
               pass >= 4 ? (k % 4) : 0);
      end
    end
    for (int round = 0; round < 30; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        tile = slice_tile(s, 0);
        push(tile_block(tile, 0, 0), AIM_PARTIAL, round % 3);
        push(tile_block(tile, 2, 0), rng.chance(50) ? AIM_FRONT_FULL : AIM_BEHIND, (round / 3) % 2);
        push(tile_block(tile, 4, 0), AIM_PARTIAL);
        push(tile_block(tile, 0, 0), AIM_PARTIAL);
        push(tile_block(tile, 6, 2), AIM_FRONT_FULL);
      end
    end
    shared_slice_streams();
    two_port_pairs();
    final_check("same-bank", 1);
  endtask

  // For each slice, two quads of one uniform block at equal depth, offered on two ports in the same cycle
  task automatic two_port_pairs();
    logic [25:0] key;
    int port;
    for (int s = 0; s < SLICES; s++) begin
      key = tile_block(slice_tile(s, 1), 13, 13);
      push_fixed(port_of(key), flat_quad(key, 32'h0000_2000, 32'hC0DE_0000 + 32'(s)), 0);
    end
    wait_sent();
    wait_slices_idle("two-port pairs");
    for (int s = 0; s < SLICES; s++) begin
      key = tile_block(slice_tile(s, 1), 13, 13);
      port = port_of(key);
      push_fixed(port, flat_quad(key, 32'h0000_1000, 32'hA000_0000 + 32'(s)), 1);
      push_fixed((port + 1 + s % 7) % PORTS, flat_quad(key, 32'h0000_1000, 32'hB000_0000 + 32'(s)), 1);
      wait_sent();
    end
  endtask

  // A flush and then an invalidate while every port keeps streaming, and a COMMAND refused while one runs
  task automatic run_flush();
    logic [31:0] rdata;
    bit error;
    bit lost;
    longint read_start;
    longint read_end;
    longint write_start;
    longint refused_from;
    int held_across;
    int tries;
    memory_timing(60, 50, 10, 60, 0);
    preload_blocks(16);
    startup();
    for (int i = 0; i < 700; i++)
      push(random_pool_key(5), random_aim());
    wait_core_cycles(rng.range(200, 400));
    command_label = "flush in mid-traffic";
    command_window = 1;
    ahb_access(1, REG_COMMAND, 32'd1, rdata, error, lost);
    if (error || lost)
      fail("COMMAND write failed");
    ahb_access(1, REG_COMMAND, 32'd2, rdata, error, lost);
    if (!error)
      fail("a COMMAND written while another runs was not refused");

    // Slice register read during the flush
    answered_slice = 5;
    answered_slice_responses.delete();
    read_start = cycle;
    ahb_read(12'h400 + 12'h80 * 12'd5, rdata, "slice read during a flush");
    read_end = cycle;
    if (rdata != model[5].quads)
      fail($sformatf("slice 5 QUADS read during the flush is %0d, model %0d", rdata, model[5].quads));

    // The invalidate is written again and again until it is taken, which is within a few cycles of the
    // flush's end, while the north end's idle flag may still be up. Each refused write shows the flush
    // still running when it started.
    tries = 0;
    refused_from = -1;
    do begin
      write_start = cycle;
      ahb_access(1, REG_COMMAND, 32'd2, rdata, error, lost);
      if (error) begin
        refused_from = write_start;
        check_quads_held("flush in mid-traffic", refused_from);
      end
      tries++;
    end while (error && !lost && tries < 2000);
    if (error || lost)
      fail("the invalidate written behind the flush was never taken");

    answered_slice = -1;
    held_across = 0;
    foreach (answered_slice_responses[i]) begin
      if (answered_slice_responses[i] > read_start && answered_slice_responses[i] <= read_end)
        held_across++;
      if (answered_slice_responses[i] > read_end && answered_slice_responses[i] <= refused_from)
        fail($sformatf("write response of slice 5 %0d cycles after its register read was answered in the flush",
                       answered_slice_responses[i] - read_end));
    end
    if (held_across == 0)
      fail("the slice register read during the flush was not held across any write-back of slice 5");
    $display("slice 5 read during the flush: held across %0d write responses", held_across);

    // The invalidate's own check of L2 closes the run, and the few quads taken after it count only in the counters
    finish_command(32'd2, "invalidate behind the flush");
    if (command_running_seen < 0)
      fail("the invalidate taken behind the flush was never seen running");
    $display("invalidate taken behind the flush after %0d writes", tries);
    wait_sent();
    wait_slices_idle("flush");
    check_counters("flush", 0);
    ahb_expect(REG_STATUS, 32'd0, "flush");
  endtask

  // Core reset alone, in mid-traffic
  task automatic core_reset(int low_cycles, string label, bit flush_while_clearing = 0);
    logic [31:0] rdata;
    bit error;
    bit lost;
    @(posedge core_clk);
    #0.13;
    core_rst_n = 1'b0;
    bases_written = 0;
    wait_core_cycles(low_cycles);
    #0.29;
    core_rst_n = 1'b1;

    // The first AHB access after the pin rises finds the core domain still in reset
    ahb_access(0, REG_STATUS, 32'd0, rdata, error, lost);
    if (!error)
      fail($sformatf("%s: core register access in the first fabric cycle after core reset gave OKAY", label));
    ahb_expect(REG_SCRATCH, scratch_value, {label, ", scratch"});
    wait_core_ready(label);
    reload_models();
    ahb_read(REG_STATUS, rdata, label);
    if (rdata[2:0] !== 3'b010)
      fail($sformatf("%s: STATUS after core reset is %h", label, rdata));
    ahb_expect(REG_SUMMARY_BASE_LO, 32'd0, {label, ", base reset"});
    write_bases();

    // Flush written during the clear
    if (flush_while_clearing) begin
      command_label = {label, ", flush during the clear"};
      command_window = 1;
      ahb_access(1, REG_COMMAND, 32'd1, rdata, error, lost);
      if (error || lost)
        fail($sformatf("%s: COMMAND written while the slices clear was refused", label));
      ahb_read(REG_STATUS, rdata, label);
      if (rdata[1:0] !== 2'b11)
        fail($sformatf("%s: STATUS is %h after a flush written while the slices clear, expected bits 1 and 0",
                       label, rdata));
      finish_command(32'd1, command_label);
      ahb_read(REG_STATUS, rdata, label);
      if (rdata[1:0] !== 2'b00)
        fail($sformatf("%s: STATUS is %h after the flush behind the clear", label, rdata));
    end
  endtask

  logic [31:0] scratch_value;

  // Misses and evictions while L2 holds AR, or AW and W, so that those valids wait when the pin falls. A
  // read held on AR stops the writes queued behind it, so reads and writes are held in separate cases.
  task automatic reset_with_requests_waiting(int low_cycles, bit writes, string label);
    longint start;
    for (int i = 0; i < 200; i++)
      push(random_pool_key(50), rng.chance(50) ? AIM_PARTIAL : AIM_FRONT_FULL);
    ar_ready_percent = writes ? 70 : 0;
    aw_ready_percent = writes ? 0 : 70;
    w_ready_percent = writes ? 0 : 70;
    start = cycle;
    while (writes ? axi_awvalid !== 1'b1 || axi_wvalid !== 1'b1 : axi_arvalid !== 1'b1) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: no request waited on %s", label, writes ? "AW and W" : "AR"));
        break;
      end
    end
    core_reset(low_cycles, label);
    memory_timing(70, 70, 4, 30, 1);
    wait_sent();
  endtask

  task automatic run_core_reset();
    logic [25:0] first;
    logic [25:0] second;
    logic [31:0] rdata;
    bit error;
    bit lost;
    memory_timing(70, 70, 4, 30, 1);
    preload_blocks(16);
    startup();
    scratch_value = 32'h1357_9BDF;
    ahb_write(REG_SCRATCH, scratch_value, "scratch");

    // Resets in mid-traffic, the ports offering quads when quad_ready rises
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 500; i++)
        push(random_pool_key(10), random_aim());
      wait_core_cycles(rng.range(100, 400));
      core_reset(rng.range(4, 8), $sformatf("reset %0d", round));
      wait_sent();
      if (first_accept_after_reset >= 0 && first_accept_after_reset - core_release_edge > CLEAR_CYCLES + 60)
        fail($sformatf("first quad taken %0d cycles after reset", first_accept_after_reset - core_release_edge));
    end

    // Reset while an AHB write of COMMAND is open; the command must not run again afterwards
    for (int i = 0; i < 300; i++)
      push(random_pool_key(10), random_aim());
    wait_core_cycles(150);
    command_window = 1;
    fork
      ahb_access(1, REG_COMMAND, 32'd1, rdata, error, lost);
      begin
        repeat (rng.range(1, 4)) @(posedge fabric_clk);
        core_reset(4, "reset during COMMAND");
      end
    join
    wait_clear_done("reset during COMMAND");
    for (int i = 0; i < 6; i++) begin
      ahb_read(REG_STATUS, rdata, "after reset during COMMAND");
      if (rdata[0])
        fail("a command runs after the core reset that interrupted its AHB write");
    end
    wait_sent();

    // The shortest allowed reset pulse (4 cycles) and a long one while requests wait on AR, AW and W
    reset_with_requests_waiting(4, 0, "short reset with a read waiting");
    reset_with_requests_waiting(4, 1, "short reset with a write waiting");
    reset_with_requests_waiting(30, 0, "long reset with a read waiting");
    reset_with_requests_waiting(30, 1, "long reset with a write waiting");

    // A refined, dirty block is lost at reset and must not merge into its entry's next owner
    first = tile_block(slice_tile(2, 0), 3, 3);
    second = tile_block(slice_tile(2, 1), 5, 9);
    push(first, AIM_FRONT_FULL);
    push(first, AIM_PARTIAL);
    wait_sent();
    wait_core_cycles(100);
    core_reset(12, "reset with a refined block", 1);
    push(second, AIM_PARTIAL);
    push(first, AIM_PARTIAL);
    push(first, AIM_PARTIAL);
    final_check("core reset", 1);
  endtask

  // Fabric reset alone, while an AHB access is open
  task automatic fabric_reset(int delay_fabric_cycles, real hold_ns);
    repeat (delay_fabric_cycles) @(posedge fabric_clk);
    #0.61;
    fabric_rst_n = 1'b0;
    #(hold_ns);
    fabric_rst_n = 1'b1;
  endtask

  task automatic run_fabric_reset();
    logic [31:0] rdata;
    logic [31:0] first_value;
    logic [31:0] second_value;
    bit error;
    bit lost;
    memory_timing(70, 70, 4, 30, 0);
    startup();

    // A lone dirty record of slice 2 at the last index of the flush sweep, written back with slow responses,
    // so that STATUS bit 0 may fall only after that record's response
    push(key_from_index(10'h3FF, 16'h0003), AIM_FRONT_FULL);
    wait_sent();
    memory_timing(100, 100, 150, 200, 0);
    command(32'd1, "flush of the last index");
    memory_timing(70, 70, 4, 30, 0);

    // Before any traffic, a write open across the reset must not take the address or data of the next one
    for (int offset = 0; offset < 6; offset++) begin
      first_value = {8'd0, 24'(rng.next32())};
      second_value = {8'd0, 24'(rng.next32())};
      fork
        ahb_access(1, REG_SUMMARY_BASE_HI, first_value, rdata, error, lost);
        fabric_reset(offset, 2.9 + offset);
      join
      ahb_access(1, REG_REFINE_BASE_HI, second_value, rdata, error, lost);
      if (error || lost)
        fail($sformatf("first write after fabric reset %0d failed", offset));
      ahb_read(REG_SUMMARY_BASE_HI, rdata, "after fabric reset");
      if (rdata !== {24'd0, summary_base[39:32]} && rdata !== {24'd0, first_value[7:0]})
        fail($sformatf("SUMMARY_BASE_HI is %h after fabric reset %0d, neither old %h nor written %h", rdata, offset,
                       summary_base[39:32], first_value[7:0]));
      ahb_expect(REG_REFINE_BASE_HI, {24'd0, second_value[7:0]}, "write after fabric reset");
      write_bases();
    end
    check_bases("after fabric resets");

    // Core traffic keeps running through the fabric resets
    for (int i = 0; i < 800; i++)
      push(random_pool_key(10), random_aim(), rng.chance(20) ? 2 : 0);

    // A read open across the reset, then a read of another register in the first cycle after
    for (int offset = 0; offset < 6; offset++) begin
      ahb_write(REG_SCRATCH, 32'hFACE_0000 + offset, "scratch");
      fork
        ahb_access(0, REG_SUMMARY_BASE_LO, 32'd0, rdata, error, lost);
        fabric_reset(offset, 3.3 + offset);
      join
      ahb_access(0, REG_REFINE_BASE_LO, 32'd0, rdata, error, lost);
      if (error || lost || rdata !== {refine_base[31:7], 7'd0})
        fail($sformatf("first read after fabric reset %0d gave %h (error %b), expected %h", offset, rdata, error,
                       {refine_base[31:7], 7'd0}));
      ahb_expect(REG_SCRATCH, 32'd0, "scratch after fabric reset");
    end

    final_check("fabric reset", 0);
  endtask

  // Miss storm with error responses and read data interleaved across IDs
  task automatic run_misses_axi_error();
    logic [31:0] rdata;
    logic [39:0] first_failing;
    memory_timing(50, 40, 2, 40, 1);
    preload_blocks(24);
    startup();
    for (int round = 0; round < 2; round++) begin
      error_percent = 8;
      for (int i = 0; i < 300 - 120 * round; i++)
        push(random_pool_key(50), rng.chance(60) ? AIM_PARTIAL : random_aim());
      wait_sent();
      wait_core_cycles(400);
      error_percent = 0;
      if (axi_errors_sent == 0)
        fail("no error response was sent");
      ahb_read(REG_STATUS, rdata, "axi error");
      if (rdata[2] !== 1'b1)
        fail($sformatf("STATUS %h without axi_error after %0d error responses", rdata, axi_errors_sent));
      ahb_read(REG_ERROR_ADDR_LO, rdata, "axi error");
      first_failing[31:0] = rdata;
      ahb_read(REG_ERROR_ADDR_HI, rdata, "axi error");
      first_failing[39:32] = rdata[7:0];
      if (rdata[31:8] !== 24'd0 || first_failing !== error_addresses[0])
        fail($sformatf("ERROR_ADDR is %h, expected the first failing address %h", first_failing,
                       error_addresses[0]));
      ahb_write(REG_STATUS, 32'h4, "clear axi_error");
      error_expected = 0;
      ahb_read(REG_STATUS, rdata, "axi error cleared");
      if (rdata[2] !== 1'b0)
        fail($sformatf("STATUS %h after writing 1 to axi_error", rdata));
    end

    // Write error and read error in one cycle
    error_pair_armed = 1;
    for (int i = 0; i < 60; i++)
      push(random_pool_key(50), AIM_PARTIAL);
    wait_sent();
    wait_core_cycles(300);
    if (error_pair_armed)
      fail("no write response met the first beat of a read");
    error_pair_armed = 0;
    ahb_read(REG_ERROR_ADDR_LO, rdata, "error pair");
    first_failing[31:0] = rdata;
    ahb_read(REG_ERROR_ADDR_HI, rdata, "error pair");
    first_failing[39:32] = rdata[7:0];
    if (first_failing !== error_pair_write_addr)
      fail($sformatf("ERROR_ADDR is %h after a write error and a read error in one cycle, expected the write's %h",
                     first_failing, error_pair_write_addr));
    ahb_write(REG_STATUS, 32'h4, "clear axi_error");
    error_expected = 0;
    final_check("misses and AXI errors", 1);
  endtask

  // Main sequence
  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    image = new(32'hFFFF_F000 + 32'(rng.range(0, 4095)), rng.next32());
    for (int s = 0; s < SLICES; s++)
      model[s] = new(image);
    summary_base = {8'h01, 28'(rng.next32()), 4'd0};
    refine_base = {8'h40, 25'(rng.next32()), 7'd0};
    base_tx = 9'(8 * rng.range(1, 20));
    base_ty = 9'(2 * rng.range(1, 100));
    misses_exact = 1;
    for (int s = 0; s < SLICES; s++)
      misses_base[s] = 0;
    scratch_value = 32'd0;
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "same_bank": run_same_bank();
      "flush": run_flush();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "misses_axi_error": run_misses_axi_error();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    $finish;
  end

endmodule
