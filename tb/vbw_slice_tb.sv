`timescale 1ns/1ps

// Self-checking testbench of one slice, with the bench standing in for the spine and L2
module vbw_slice_tb;
  import vbw_model_pkg::*;

  localparam int QUAD_CREDITS = 16;
  localparam int MEM_CREDITS = 2;
  localparam int CLEAR_CYCLES = 256;
  localparam int VISIBILITY_CYCLES = 8;
  localparam int EXPORT_STAGES = 2;
  localparam int ACTIVITY_WINDOW = 256;
  // A STATUS read answered at n + 2 shows the slice as it was at edge n or earlier. How much earlier is
  // not specified, so the busy checks allow this many cycles.
  localparam int STATUS_LAG = 8;
  // Rate goals per 1,000 cycles
  // At 8 lanes every quad takes two cycles and a per-sample quad four, so the project's 8-lane
  // build passes +lanes=8 and the goals halve.
  int summary_rate_goal = 990;
  int refine_rate_goal = 490;
  int lanes = 16;

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes == 8) begin
      summary_rate_goal = 495;
      refine_rate_goal = 245;
    end
  end

  localparam int WORD_QUADS = 0;
  localparam int WORD_REJECTS = 1;
  localparam int WORD_PER_SAMPLE = 2;
  localparam int WORD_ALLOCATIONS = 3;
  localparam int WORD_COLLAPSES = 4;
  localparam int WORD_MISSES = 5;
  localparam int WORD_EVICTIONS = 6;
  localparam int WORD_ENTRIES_USED = 7;
  localparam int WORD_STATUS = 8;
  localparam int WORD_COMMAND = 9;

  // Run options
  real   period_ns;
  string test_name;
  int    seed;
  int    errors;
  longint cycle;

  vbw_random      rng;
  vbw_image       image;
  vbw_slice_model model;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         quad_valid;
  logic [175:0] quad_data;
  logic         quad_credit;
  logic         mem_req_valid;
  logic         mem_req_write;
  logic [26:0]  mem_req_addr;
  logic [127:0] mem_req_data;
  logic         mem_req_last;
  logic         mem_req_credit;
  logic         mem_rsp_valid;
  logic [127:0] mem_rsp_data;
  logic         mem_rsp_last;
  logic         mem_rsp_wdone;
  logic         reg_req_valid;
  logic         reg_req_write;
  logic [4:0]   reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         reg_rsp_valid;
  logic [31:0]  reg_rsp_rdata;
  logic         exp_in_valid;
  logic [511:0] exp_in_data;
  logic         exp_out_valid;
  logic [511:0] exp_out_data;

  vbw_slice dut (.*);

  // Failure reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL: %s, stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Clock at the period that the run is given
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

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d cycles", cycle);
      $display("BENCH FAIL: %s", test_name);
      $finish;
    end
  end

  // Quad link state
  typedef struct {
    logic [25:0] key;
    aim_e        aim;
    int          delay;
    bit          fixed;
    quad_t       quad;
  } quad_spec_t;

  quad_spec_t quad_specs[$];
  int         quad_credits;
  bit         quad_pause;
  int         quad_delay;
  longint     quads_sent;
  longint     credits_returned;
  longint     credit_cycles[$];
  longint     release_edge;
  bit         clear_window;
  longint     first_credit_edge;
  longint     first_quad_after_reset_edge;
  longint     quad_hold_until;
  longint     last_quad_edge;
  outcome_e   last_quad_outcome;

  // Memory link state
  typedef struct {
    bit           write;
    logic [26:0]  addr;
    logic [127:0] data;
    bit           last;
  } mem_beat_t;

  typedef struct {
    logic [26:0]   addr;
    logic [1023:0] data;
    longint        due;
  } mem_write_t;

  mem_beat_t  link_buffer[$];
  mem_write_t pending_writes[$];
  int         slice_mem_credits;
  bit         mem_credit_returning;
  bit         burst_open;
  logic [26:0] burst_addr;
  int         burst_beats;
  logic [1023:0] burst_data;
  bit         read_open;
  logic [26:0] read_addr;
  longint     read_due;
  int         read_beats;
  int         read_sent;
  int         read_gap;
  logic [1023:0] read_data;
  longint     last_wdone_edge;
  longint     record_writes;
  longint     row_writes;
  longint     reads_issued;

  // Bursts and reads in the order they leave the spine's buffer
  typedef struct packed {
    logic        write;
    logic [26:0] addr;
  } transfer_t;

  bit         transfer_log_on;
  transfer_t  transfers[$];

  // Expected eviction victims, in the order of the rotating pointer
  bit          victim_order_on;
  logic [25:0] expected_victims[$];
  logic [25:0] last_victim;
  int          victim_pointer;

  int drain_percent;
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  int gap_percent;

  // Register link state
  bit          reg_request;
  bit          reg_write;
  int          reg_word;
  logic [31:0] reg_wdata;
  bit          reg_busy;
  bit          active_write;
  int          active_word;
  bit          reg_done;
  bit          reg_lost;
  logic [31:0] reg_result;
  bit          status_after_reset;
  bit          status_after_reset_pending;
  longint      timed_read_edge;
  bit          timed_read_pending;
  bit          timed_read_done;
  longint      timed_answer_edge;
  logic [31:0] timed_value;

  // Export bus state
  int          export_mode;
  logic        export_valid_history[$];
  logic [511:0] export_data_history[$];
  logic [511:0] export_last_valid_data;
  bit          export_seen_valid;
  int          export_valid_count;

  // Activity for the power window
  bit          activity_on;
  int          activity_ring[ACTIVITY_WINDOW];
  int          activity_fill;
  longint      activity_sum;
  longint      activity_best;
  realtime     activity_best_end;
  logic [2047:0] port_previous;

  // Reset history, one sample of the pin per edge
  logic [3:0]  pin_history;

  initial begin
    errors = 0;
    cycle = 0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    quad_valid = 1'b0;
    quad_data = '0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = '0;
    mem_rsp_last = 1'b0;
    mem_rsp_wdone = 1'b0;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr = '0;
    reg_req_wdata = '0;
    exp_in_valid = 1'b0;
    exp_in_data = '0;
    quad_credits = 0;
    quad_pause = 0;
    quad_delay = 0;
    quads_sent = 0;
    credits_returned = 0;
    release_edge = -1;
    clear_window = 0;
    first_credit_edge = -1;
    first_quad_after_reset_edge = -1;
    quad_hold_until = 0;
    last_quad_edge = -1;
    slice_mem_credits = MEM_CREDITS;
    mem_credit_returning = 0;
    burst_open = 0;
    read_open = 0;
    last_wdone_edge = -100;
    record_writes = 0;
    row_writes = 0;
    reads_issued = 0;
    victim_order_on = 0;
    victim_pointer = 0;
    transfer_log_on = 0;
    reg_request = 0;
    reg_busy = 0;
    reg_done = 0;
    reg_lost = 0;
    status_after_reset = 0;
    status_after_reset_pending = 0;
    timed_read_edge = -1;
    timed_read_pending = 0;
    timed_read_done = 0;
    export_mode = 1;
    export_seen_valid = 0;
    export_valid_count = 0;
    activity_on = 0;
    activity_fill = 0;
    activity_sum = 0;
    activity_best = -1;
    activity_best_end = 0;
    port_previous = '0;
    pin_history = 4'b1111;
  end

  // Ports observed for activity: every input and output bit of the slice
  function automatic logic [2047:0] port_bits();
    return {core_rst_n, quad_valid, quad_data, quad_credit, mem_req_valid, mem_req_write, mem_req_addr, mem_req_data,
            mem_req_last, mem_req_credit, mem_rsp_valid, mem_rsp_data, mem_rsp_last, mem_rsp_wdone, reg_req_valid,
            reg_req_write, reg_req_addr, reg_req_wdata, reg_rsp_valid, reg_rsp_rdata, exp_in_valid, exp_in_data,
            exp_out_valid, exp_out_data};
  endfunction

  function automatic logic [25:0] beat_key(logic [26:0] addr);
    return addr[25:0];
  endfunction

  function automatic bit write_pending_for(logic [25:0] key);
    foreach (pending_writes[i])
      if (beat_key(pending_writes[i].addr) == key)
        return 1;
    if (burst_open && beat_key(burst_addr) == key)
      return 1;
    return 0;
  endfunction

  function automatic bit write_outstanding_for(logic [25:0] key);
    foreach (link_buffer[i])
      if (link_buffer[i].write && beat_key(link_buffer[i].addr) == key)
        return 1;
    return write_pending_for(key);
  endfunction

  // Every write-back must be the block that holds the entry at the eviction pointer, record first and then row
  function automatic void check_victim(logic [26:0] addr);
    logic [25:0] key;
    key = beat_key(addr);
    if (addr[26]) begin
      if (key !== last_victim)
        fail($sformatf("row write of block (%0d,%0d) follows the record of (%0d,%0d)", key[12:0], key[25:13],
                       last_victim[12:0], last_victim[25:13]));
    end else if (expected_victims.size() == 0) begin
      fail($sformatf("record write of block (%0d,%0d) with no eviction due", key[12:0], key[25:13]));
    end else begin
      last_victim = expected_victims.pop_front();
      if (key !== last_victim)
        fail($sformatf("eviction at pointer %0d wrote back block (%0d,%0d), expected (%0d,%0d)", victim_pointer,
                       key[12:0], key[25:13], last_victim[12:0], last_victim[25:13]));
      victim_pointer = (victim_pointer + 1) % ENTRIES;
    end
  endfunction

  // Beats that leave the spine's buffer
  function automatic void take_beat(mem_beat_t beat);
    logic [25:0] key;
    mem_write_t finished;
    key = beat_key(beat.addr);
    if (beat.write) begin
      if (!burst_open) begin
        burst_open = 1;
        burst_addr = beat.addr;
        burst_beats = 0;
        burst_data = '0;
      end else if (beat.addr !== burst_addr) begin
        fail($sformatf("write beat address %h differs from its burst's %h", beat.addr, burst_addr));
      end
      burst_data[128*burst_beats +: 128] = beat.data;
      burst_beats++;
      if (beat.last) begin
        if (burst_beats != (burst_addr[26] ? 8 : 1))
          fail($sformatf("write burst to %h has %0d beats", burst_addr, burst_beats));
        finished.addr = burst_addr;
        finished.data = burst_data;
        finished.due = cycle + rng.range(write_latency_min, write_latency_max);
        pending_writes.push_back(finished);
        burst_open = 0;
        if (victim_order_on)
          check_victim(burst_addr);
        if (transfer_log_on)
          transfers.push_back({1'b1, burst_addr});
        if (burst_addr[26])
          row_writes++;
        else
          record_writes++;
      end else if (burst_beats >= 8 || !burst_addr[26]) begin
        fail($sformatf("write burst to %h runs past its length without last", burst_addr));
        burst_open = 0;
      end
    end else begin
      if (burst_open)
        fail("read beat inside a write burst");
      if (!beat.last)
        fail("read beat without last");
      if (read_open)
        fail($sformatf("read of %h while the read of %h is outstanding", beat.addr, read_addr));
      if (write_pending_for(key))
        fail($sformatf("read of block (%0d,%0d) overtakes its own write-back", key[12:0], key[25:13]));
      read_open = 1;
      read_addr = beat.addr;
      read_due = cycle + rng.range(read_latency_min, read_latency_max);
      read_beats = beat.addr[26] ? 8 : 1;
      read_sent = 0;
      read_gap = 0;
      if (beat.addr[26])
        read_data = image.row(key);
      else
        read_data = {896'd0, image.record(key)};
      reads_issued++;
      if (transfer_log_on)
        transfers.push_back({1'b0, beat.addr});
    end
  endfunction

  function automatic void complete_write(mem_write_t write);
    logic [25:0] key;
    key = beat_key(write.addr);
    if (!model.blocks.exists(key))
      fail($sformatf("write-back to block (%0d,%0d), which no quad touched", key[12:0], key[25:13]));
    if (write.addr[26]) begin
      image.write_row(key, write.data);
    end else begin
      if (write.data[127:98] !== 30'd0)
        fail($sformatf("record of block (%0d,%0d) written with nonzero bits [127:98]: %h", key[12:0], key[25:13],
                       write.data[127:0]));
      image.write_record(key, write.data[127:0]);
    end
  endfunction

  // Drop everything the spine and L2 hold, as a shared reset does
  function automatic void reset_spine();
    quad_credits = 0;
    link_buffer.delete();
    pending_writes.delete();
    slice_mem_credits = MEM_CREDITS;
    mem_credit_returning = 0;
    burst_open = 0;
    read_open = 0;
    if (reg_busy || reg_request)
      reg_lost = 1;
    reg_busy = 0;
    reg_request = 0;
  endfunction

  // Register link
  task automatic reg_access(input bit write, input int word, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit answered, input int timeout = 40000);
    longint start;
    reg_write = write;
    reg_word = word;
    reg_wdata = wdata;
    reg_done = 0;
    reg_lost = 0;
    reg_request = 1;
    start = cycle;
    while (!reg_done && !reg_lost) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("register word %0d not answered in %0d cycles", word, timeout));
        reg_request = 0;
        reg_busy = 0;
        break;
      end
    end
    answered = reg_done;
    rdata = reg_result;
  endtask

  task automatic reg_read(input int word, output logic [31:0] rdata);
    bit answered;
    reg_access(0, word, 32'd0, rdata, answered);
    if (!answered)
      fail($sformatf("read of register word %0d lost", word));
  endtask

  // Per-cycle behaviour of the spine side
  always @(posedge core_clk) begin
    logic [2047:0] ports;
    mem_beat_t beat;
    quad_spec_t spec;
    quad_t q;
    bit in_reset;
    bit quiet;
    logic [511:0] random_data;
    logic random_valid;
    int sample_index;

    cycle++;
    pin_history = {pin_history[2:0], core_rst_n};
    in_reset = !core_rst_n;
    quiet = pin_history[3:1] == 3'b000;

    // Outputs stay idle while the slice is held in reset
    if (quiet) begin
      if (quad_credit === 1'b1)
        fail("quad_credit pulsed during reset");
      if (mem_req_valid === 1'b1)
        fail("mem_req_valid during reset");
      if (reg_rsp_valid === 1'b1)
        fail("reg_rsp_valid during reset");
    end

    quad_valid <= 1'b0;
    mem_req_credit <= 1'b0;
    mem_rsp_valid <= 1'b0;
    mem_rsp_last <= 1'b0;
    mem_rsp_wdone <= 1'b0;
    reg_req_valid <= 1'b0;

    // The slice registers its reset pin, so what it sends in the cycle after the pin falls is stale; the
    // spine's own reset covers that cycle, and we drop those outputs at the edge where the pin is back high
    if (in_reset) begin
      reset_spine();
      release_edge = -1;
    end else if (pin_history[1:0] == 2'b01) begin
      reset_spine();
      begin
        release_edge = cycle;
        clear_window = 1;
        first_credit_edge = -1;
        first_quad_after_reset_edge = -1;
        if (status_after_reset) begin
          reg_req_valid <= 1'b1;
          reg_req_write <= 1'b0;
          reg_req_addr <= 5'(WORD_STATUS);
          reg_req_wdata <= 32'd0;
          reg_busy = 1;
          active_write = 0;
          active_word = WORD_STATUS;
          status_after_reset_pending = 1;
        end
      end
    end else begin
      if (clear_window && release_edge >= 0 && cycle >= release_edge + CLEAR_CYCLES)
        clear_window = 0;

      // Quad credits
      if (quad_credit === 1'b1) begin
        if (clear_window)
          fail($sformatf("quad credit %0d cycles after reset, before the clear sweep ends", cycle - release_edge));
        quad_credits++;
        credits_returned++;
        credit_cycles.push_back(cycle);
        if (credit_cycles.size() > 4096)
          void'(credit_cycles.pop_front());
        if (first_credit_edge < 0)
          first_credit_edge = cycle;
        if (quad_credits > QUAD_CREDITS)
          fail($sformatf("quad credits reached %0d", quad_credits));
      end

      // Quad sending
      if (quad_delay > 0) begin
        quad_delay--;
      end else if (!quad_pause && cycle >= quad_hold_until && quad_credits > 0 && quad_specs.size() > 0) begin
        if (quad_specs[0].delay > 0) begin
          quad_delay = quad_specs[0].delay - 1;
          quad_specs[0].delay = 0;
        end else begin
          spec = quad_specs.pop_front();
          if (spec.fixed)
            q = spec.quad;
          else
            q = aim_quad(rng, spec.key, spec.aim, model.block(spec.key));
          last_quad_outcome = model.apply(q);
          last_quad_edge = cycle;
          quad_valid <= 1'b1;
          quad_data <= q;
          quad_credits--;
          quads_sent++;
          if (first_quad_after_reset_edge < 0)
            first_quad_after_reset_edge = cycle;
        end
      end

      // Memory requests into the spine's two-entry buffer
      if (mem_credit_returning) begin
        slice_mem_credits++;
        mem_credit_returning = 0;
      end
      if (mem_req_valid === 1'b1) begin
        if (slice_mem_credits <= 0)
          fail("memory request beat sent without a credit");
        else
          slice_mem_credits--;
        if (mem_req_write === 1'b0 && write_outstanding_for(beat_key(mem_req_addr)))
          fail($sformatf("read of block (%0d,%0d) sent before every write-back of it had its wdone",
                         mem_req_addr[12:0], mem_req_addr[25:13]));
        beat.write = mem_req_write;
        beat.addr = mem_req_addr;
        beat.data = mem_req_data;
        beat.last = mem_req_last;
        link_buffer.push_back(beat);
      end
      if (link_buffer.size() > 0 && rng.chance(drain_percent)) begin
        take_beat(link_buffer.pop_front());
        mem_req_credit <= 1'b1;
        mem_credit_returning = 1;
      end

      // Write completions, one wdone per burst
      if (pending_writes.size() > 0 && pending_writes[0].due <= cycle) begin
        complete_write(pending_writes.pop_front());
        mem_rsp_wdone <= 1'b1;
        last_wdone_edge = cycle;
      end

      // Read response beats
      if (read_open && cycle >= read_due) begin
        if (read_gap > 0) begin
          read_gap--;
        end else begin
          mem_rsp_valid <= 1'b1;
          mem_rsp_data <= read_data[128*read_sent +: 128];
          mem_rsp_last <= (read_sent == read_beats - 1);
          read_sent++;
          if (read_sent == read_beats)
            read_open = 0;
          else if (rng.chance(gap_percent))
            read_gap = rng.range(1, 3);
        end
      end

      // Register responses
      if (reg_rsp_valid === 1'b1) begin
        if (!reg_busy) begin
          fail("reg_rsp_valid with no request outstanding");
        end else begin
          reg_busy = 0;
          reg_result = reg_rsp_rdata;
          if (active_write && reg_rsp_rdata !== 32'd0)
            fail($sformatf("write of word %0d answered with rdata %h", active_word, reg_rsp_rdata));
          if (active_write && active_word == WORD_COMMAND) begin
            if (pending_writes.size() > 0 || burst_open || link_buffer.size() > 0 || cycle - last_wdone_edge < 2)
              fail("COMMAND answered before every write-back had its wdone");
          end
          if (status_after_reset_pending) begin
            status_after_reset_pending = 0;
            if (reg_rsp_rdata[0] !== 1'b1)
              fail($sformatf("STATUS read in the first cycle after reset gives %h, clearing bit not set",
                             reg_rsp_rdata));
          end else if (timed_read_pending) begin
            timed_read_pending = 0;
            timed_read_done = 1;
            timed_value = reg_rsp_rdata;
            timed_answer_edge = cycle;
          end else begin
            reg_done = 1;
          end
        end
      end

      // STATUS read that the slice samples exactly at timed_read_edge
      if (timed_read_edge >= 0 && cycle == timed_read_edge - 1) begin
        if (reg_busy || reg_request || status_after_reset_pending) begin
          fail($sformatf("timed STATUS read for edge %0d met another register access", timed_read_edge));
        end else begin
          reg_req_valid <= 1'b1;
          reg_req_write <= 1'b0;
          reg_req_addr <= 5'(WORD_STATUS);
          reg_req_wdata <= 32'd0;
          reg_busy = 1;
          active_write = 0;
          active_word = WORD_STATUS;
          timed_read_pending = 1;
        end
      end
      if (reg_request && !reg_busy && !status_after_reset_pending) begin
        reg_req_valid <= 1'b1;
        reg_req_write <= reg_write;
        reg_req_addr <= 5'(reg_word);
        reg_req_wdata <= reg_wdata;
        reg_busy = 1;
        active_write = reg_write;
        active_word = reg_word;
        reg_request = 0;
      end
    end

    // Export bus, which runs through reset: out(c) = in(c - 2)
    if (export_valid_history.size() >= EXPORT_STAGES + 1) begin
      sample_index = export_valid_history.size() - 1 - EXPORT_STAGES;
      if (exp_out_valid !== export_valid_history[sample_index])
        fail($sformatf("exp_out_valid is %b, expected %b", exp_out_valid, export_valid_history[sample_index]));
      if (export_valid_history[sample_index] === 1'b1) begin
        export_last_valid_data = export_data_history[sample_index];
        export_seen_valid = 1;
        export_valid_count++;
      end
      if (export_seen_valid && exp_out_data !== export_last_valid_data)
        fail("exp_out_data differs from the last valid beat that entered two cycles earlier");
      void'(export_valid_history.pop_front());
      void'(export_data_history.pop_front());
    end
    random_data = {rng.wide128(), rng.wide128(), rng.wide128(), rng.wide128()};
    case (export_mode)
      0: begin
        exp_in_valid <= 1'b0;
        exp_in_data <= random_data;
        export_valid_history.push_back(1'b0);
      end
      2: begin
        exp_in_valid <= 1'b1;
        exp_in_data <= random_data;
        export_valid_history.push_back(1'b1);
      end
      default: begin
        random_valid = rng.chance(50);
        exp_in_valid <= random_valid;
        exp_in_data <= random_data;
        export_valid_history.push_back(random_valid);
      end
    endcase
    export_data_history.push_back(random_data);

    // Activity: port bits that change in a cycle, summed over a sliding window
    ports = port_bits();
    if (activity_on) begin
      activity_sum = activity_sum - activity_ring[activity_fill % ACTIVITY_WINDOW] + $countones(ports ^ port_previous);
      activity_ring[activity_fill % ACTIVITY_WINDOW] = $countones(ports ^ port_previous);
      activity_fill++;
      if (activity_fill >= ACTIVITY_WINDOW && activity_sum > activity_best) begin
        activity_best = activity_sum;
        activity_best_end = $realtime;
      end
    end
    port_previous = ports;
  end

  // Waiting helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int timeout = 100000);
    longint start;
    start = cycle;
    while (quad_specs.size() > 0 || quad_delay > 0) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d quads not sent in %0d cycles", quad_specs.size(), timeout));
        quad_specs.delete();
        break;
      end
    end
  endtask

  // All quads sent and every credit home, so the FIFO is empty
  task automatic wait_credits_home(int timeout = 100000);
    longint start;
    start = cycle;
    while (quad_credits != QUAD_CREDITS) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("only %0d quad credits came home in %0d cycles", quad_credits, timeout));
        break;
      end
    end
  endtask

  task automatic wait_status_idle(int timeout = 20000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      reg_read(WORD_STATUS, status);
      if (cycle - start > timeout) begin
        fail($sformatf("STATUS stays %h", status));
        break;
      end
    end while (status[2:0] != 3'b000);
    if (status[31:3] !== 29'd0)
      fail($sformatf("STATUS has reserved bits set: %h", status));
  endtask

  // Quads sent, FIFO empty and the slice no longer busy
  task automatic wait_pipeline_idle();
    wait_sent();
    quad_pause = 1;
    wait_credits_home();
    wait_status_idle();
    quad_pause = 0;
  endtask

  task automatic push(logic [25:0] key, aim_e aim, int delay = 0);
    quad_spec_t spec;
    spec.key = key;
    spec.aim = aim;
    spec.delay = delay;
    spec.fixed = 0;
    spec.quad = '0;
    quad_specs.push_back(spec);
  endtask

  // A flat quad (no gradients) given in full
  task automatic push_quad(logic [25:0] key, logic [15:0] mask, logic [31:0] z0, logic [31:0] prim_id,
                           int delay = 0);
    quad_spec_t spec;
    spec.key = key;
    spec.aim = AIM_RANDOM;
    spec.delay = delay;
    spec.fixed = 1;
    spec.quad = '0;
    spec.quad.x = {3'd0, key[12:0]};
    spec.quad.y = {3'd0, key[25:13]};
    spec.quad.mask = mask;
    spec.quad.z0 = z0;
    spec.quad.prim_id = prim_id;
    quad_specs.push_back(spec);
  endtask

  // Reset and the initial credits
  int  misses_base;
  bit  misses_exact;

  task automatic apply_reset(int low_cycles, bit status_read);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    status_after_reset = status_read;
    repeat (low_cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    model.reload();
    misses_base = 0;
    misses_exact = 1;
  endtask

  task automatic startup();
    apply_reset(8, 1);
    wait_credits_home(2000);
    if (first_credit_edge - release_edge < CLEAR_CYCLES)
      fail($sformatf("first credit %0d cycles after reset", first_credit_edge - release_edge));
    while (status_after_reset_pending)
      @(posedge core_clk);
  endtask

  // Commands and checks
  task automatic check_counters(string label);
    logic [31:0] value;
    int misses;
    int evictions;
    reg_read(WORD_QUADS, value);
    if (value != model.quads)
      fail($sformatf("%s: QUADS is %0d, model %0d", label, value, model.quads));
    reg_read(WORD_REJECTS, value);
    if (value != model.rejects)
      fail($sformatf("%s: REJECTS is %0d, model %0d", label, value, model.rejects));
    reg_read(WORD_PER_SAMPLE, value);
    if (value != model.per_sample)
      fail($sformatf("%s: PER_SAMPLE is %0d, model %0d", label, value, model.per_sample));
    reg_read(WORD_ALLOCATIONS, value);
    if (value != model.allocations)
      fail($sformatf("%s: ALLOCATIONS is %0d, model %0d", label, value, model.allocations));
    reg_read(WORD_COLLAPSES, value);
    if (value != model.collapses)
      fail($sformatf("%s: COLLAPSES is %0d, model %0d", label, value, model.collapses));
    reg_read(WORD_MISSES, value);
    misses = int'(value);
    if (misses_exact && model.misses_exact()) begin
      if (misses != misses_base + model.distinct_touched())
        fail($sformatf("%s: MISSES is %0d, expected %0d first touches", label, misses,
                       misses_base + model.distinct_touched()));
    end else if (misses < misses_base + model.distinct_touched()) begin
      fail($sformatf("%s: MISSES is %0d, below the %0d first touches", label, misses,
                     misses_base + model.distinct_touched()));
    end
    reg_read(WORD_EVICTIONS, value);
    evictions = int'(value);
    if (evictions > misses)
      fail($sformatf("%s: EVICTIONS %0d exceeds MISSES %0d", label, evictions, misses));
    reg_read(WORD_ENTRIES_USED, value);
    if (value > ENTRIES || int'(value) > model.refined_blocks())
      fail($sformatf("%s: ENTRIES_USED is %0d with %0d refined blocks touched", label, value, model.refined_blocks()));
    if (misses_exact && model.misses_exact() && int'(value) != model.refined_blocks())
      fail($sformatf("%s: ENTRIES_USED is %0d, expected %0d", label, value, model.refined_blocks()));
    $display("%s: quads %0d rejects %0d per-sample %0d allocations %0d collapses %0d misses %0d evictions %0d", label,
             model.quads, model.rejects, model.per_sample, model.allocations, model.collapses, misses, evictions);
  endtask

  task automatic command(logic [31:0] value, string label);
    logic [31:0] rdata;
    bit answered;
    quad_pause = 1;
    wait_credits_home();
    reg_access(1, WORD_COMMAND, value, rdata, answered);
    if (!answered)
      fail($sformatf("%s: COMMAND not answered", label));
    if (model.check_image(label, 6) != 0)
      fail($sformatf("%s: L2 image differs from the model", label));
    if (value[1]) begin
      misses_exact = misses_exact && model.misses_exact();
      misses_base += model.distinct_touched();
      model.clear_cache_view();
      reg_read(WORD_ENTRIES_USED, rdata);
      if (rdata != 0)
        fail($sformatf("%s: ENTRIES_USED is %0d after invalidate", label, rdata));
    end
    quad_pause = 0;
  endtask

  task automatic expect_word(int word, int expected, string name, string label);
    logic [31:0] value;
    reg_read(word, value);
    if (value != expected)
      fail($sformatf("%s: %s is %0d, expected %0d", label, name, value, expected));
  endtask

  function automatic transfer_t transfer(bit write, bit row, logic [25:0] key);
    return {write, row, key};
  endfunction

  function automatic string transfer_text(transfer_t t);
    return $sformatf("%s %s of (%0d,%0d)", t.write ? "write" : "read", t.addr[26] ? "row" : "record", t.addr[12:0],
                     t.addr[25:13]);
  endfunction

  // The logged transfers must be exactly the expected ones, in order
  task automatic check_transfers(string label, transfer_t expected[$]);
    for (int i = 0; i < expected.size() || i < transfers.size(); i++) begin
      if (i >= transfers.size())
        fail($sformatf("%s: transfer %0d missing, expected %s", label, i, transfer_text(expected[i])));
      else if (i >= expected.size())
        fail($sformatf("%s: transfer %0d is %s, none expected", label, i, transfer_text(transfers[i])));
      else if (transfers[i] !== expected[i])
        fail($sformatf("%s: transfer %0d is %s, expected %s", label, i, transfer_text(transfers[i]),
                       transfer_text(expected[i])));
    end
    transfers.delete();
  endtask

  task automatic final_check(string label);
    wait_sent();
    command(32'd1, label);
    wait_status_idle();
    check_counters(label);
  endtask

  // Same-block streams: each quad's record reaches the next one within the visibility bound
  task automatic same_block_stream(logic [25:0] key, aim_e aim, int count, string label);
    longint start_credits;
    longint first;
    longint last;
    real interval;
    quad_pause = 1;
    wait_credits_home();
    start_credits = credits_returned;
    for (int i = 0; i < count; i++)
      push(key, aim);
    quad_pause = 0;
    wait_sent();
    wait_credits_home();
    // Skip the first credits, which the empty FIFO returns at once
    first = credit_cycles[credit_cycles.size() - count + QUAD_CREDITS];
    last = credit_cycles[credit_cycles.size() - 1];
    interval = real'(last - first) / real'(count - QUAD_CREDITS - 1);
    $display("%s: %0d quads to one block, %.2f cycles a quad", label, count, interval);
    if (last - first > longint'(VISIBILITY_CYCLES) * (count - QUAD_CREDITS - 1))
      fail($sformatf("%s: stream to one block took %0d cycles for %0d quads, bound %0d a quad", label, last - first,
                     count - QUAD_CREDITS - 1, VISIBILITY_CYCLES));
  endtask

  // Memory link behaviour for a run
  task automatic memory_timing(int drain, int read_min, int read_max, int write_min, int write_max, int gaps);
    drain_percent = drain;
    read_latency_min = read_min;
    read_latency_max = read_max;
    write_latency_min = write_min;
    write_latency_max = write_max;
    gap_percent = gaps;
  endtask

  // Block pools: groups 0 to 15 of 8x8 blocks sit on distinct cache indices, and group g + 16 aliases group g
  logic [25:0] base_tile_key;

  function automatic logic [25:0] tile_block(int group, int offset_x, int offset_y);
    logic [12:0] bx;
    logic [12:0] by;
    bx = base_tile_key[12:0] + 13'(8 * (group & 1) + 128 * ((group >> 1) & 1) + 256 * (group / 16) + offset_x);
    by = base_tile_key[25:13] + 13'(8 * ((group >> 2) & 1) + 16 * ((group >> 3) & 1) + offset_y);
    return {by, bx};
  endfunction

  // Sixteen blocks of one tile, consecutive ones in different banks
  function automatic logic [25:0] rotation_block(int tile, int k);
    int bank;
    int n;
    bank = k % 4;
    n = (k / 4) % 4;
    return tile_block(tile, (bank & 1) + 2 * (n & 1) + 4 * (n >> 1), (bank >> 1) + 2 * (n >> 1));
  endfunction

  function automatic logic [25:0] random_pool_key(int pool_size, int alias_percent = 0);
    int n;
    n = rng.range(0, pool_size - 1);
    return tile_block(n / 64 + (rng.chance(alias_percent) ? 16 : 0), n % 8, (n / 8) % 8);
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

  // Blocks that L2 holds refined, invalid or in the unused state
  task automatic preload_blocks(int count);
    logic [25:0] key;
    logic [31:0] depth[SAMPLES];
    logic [31:0] id[SAMPLES];
    logic [31:0] max_depth;
    for (int i = 0; i < count; i++) begin
      key = random_pool_key(256);
      case (rng.range(0, 3))
        0: image.write_record(key, pack_record(STATE_INVALID, rng.next32(), rng.next32(), rng.next32()) |
                                   {30'(rng.next32()), 98'd0});
        1: image.write_record(key, pack_record(2'd3, rng.next32(), rng.next32(), rng.next32()));
        default: begin
          max_depth = image.far_depth;
          for (int s = 0; s < SAMPLES; s++) begin
            depth[s] = max_depth - 32'(rng.range(0, 1 << 20));
            id[s] = rng.next32();
          end
          image.preload_refined(key, depth, id, max_depth, rng.next32());
        end
      endcase
    end
  endtask

  // Runs
  task automatic run_workload();
    longint phase_start;
    longint window_start;
    longint window_quads;
    int summary_rate;
    int refine_rate;
    logic [25:0] key;

    memory_timing(90, 4, 12, 4, 12, 0);
    export_mode = 0;
    startup();

    // Warm the blocks of one tile
    for (int k = 0; k < 16; k++)
      push(rotation_block(0, k), AIM_FRONT_FULL);
    wait_pipeline_idle();
    wait_cycles(40);

    // Summary phase: uniform rewrites and rejects, one quad a cycle
    activity_on = 1;
    for (int i = 0; i < 1600; i++)
      push(rotation_block(0, i % 16), rng.chance(70) ? AIM_FRONT_FULL : AIM_BEHIND);
    wait_cycles(200);
    window_quads = quads_sent;
    wait_cycles(1000);
    summary_rate = int'(quads_sent - window_quads);
    wait_sent();

    // Peak phase: partly covered quads into refined blocks, export toggling at 50%
    export_mode = 2;
    for (int i = 0; i < 1400; i++)
      push(rotation_block(0, i % 16), AIM_PARTIAL);
    wait_cycles(300);
    window_quads = quads_sent;
    wait_cycles(1000);
    refine_rate = int'(quads_sent - window_quads);
    wait_sent();
    activity_on = 0;
    export_mode = 0;

    $display("summary phase: %0d quads in 1000 cycles; peak phase: %0d quads in 1000 cycles", summary_rate,
             refine_rate);
    if (summary_rate < summary_rate_goal)
      fail($sformatf("summary phase took %0d quads in 1000 cycles, goal %0d", summary_rate, summary_rate_goal));
    if (refine_rate < refine_rate_goal)
      fail($sformatf("peak phase took %0d quads in 1000 cycles, goal %0d", refine_rate, refine_rate_goal));
    $display("FIGURE peak_from_ns %.3f", activity_best_end - ACTIVITY_WINDOW * period_ns);
    $display("FIGURE peak_to_ns %.3f", activity_best_end);
    final_check("workload");
  endtask

  task automatic run_random(bit slow);
    int rounds;
    if (slow)
      memory_timing(40, 20, 90, 10, 120, 30);
    else
      memory_timing(rng.range(50, 100), rng.range(2, 8), rng.range(8, 30), rng.range(2, 8), rng.range(8, 40), 15);
    export_mode = 1;
    preload_blocks(24);
    startup();
    rounds = slow ? 3 : 5;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 600; i++)
        push(random_pool_key(256, 15), random_aim(), rng.chance(10) ? rng.range(1, 4) : 0);
      wait_sent();
      if (round == 2)
        command(32'd2, "random invalidate");
      else
        command(32'd1, $sformatf("random flush %0d", round));
      check_counters($sformatf("random round %0d", round));
    end
    register_pokes();
    final_check("random");
  endtask

  // Reserved words read 0 and writes to counters are ignored
  task automatic register_pokes();
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] rdata;
    bit answered;
    for (int word = 10; word < 32; word++) begin
      reg_read(word, rdata);
      if (rdata !== 32'd0)
        fail($sformatf("reserved word %0d reads %h", word, rdata));
    end
    reg_read(WORD_QUADS, value_before);
    reg_access(1, WORD_QUADS, 32'h1234_5678, rdata, answered);
    reg_read(WORD_QUADS, value_after);
    if (!answered || value_after !== value_before)
      fail($sformatf("write to QUADS changed it from %0d to %0d", value_before, value_after));
    reg_read(WORD_COMMAND, rdata);
    if (rdata !== 32'd0)
      fail($sformatf("COMMAND reads %h", rdata));
  endtask

  // Uniform rewrites rotating over all four banks, sixteen blocks in each. A record can drain only in a cycle
  // in which the lookup reads another bank, so a lost drain slot shows as a lower rate.
  task automatic four_bank_rewrites(string label);
    longint window_quads;
    int rate;
    for (int i = 0; i < 64; i++)
      push(rotation_block(8 + i / 16, i % 16), AIM_FRONT_FULL);
    wait_pipeline_idle();
    for (int i = 0; i < 1400; i++)
      push(rotation_block(8 + (i / 16) % 4, i % 16), AIM_FRONT_FULL);
    wait_cycles(200);
    window_quads = quads_sent;
    wait_cycles(1000);
    rate = int'(quads_sent - window_quads);
    wait_sent();
    $display("%s: %0d quads in 1000 cycles", label, rate);
    if (rate < summary_rate_goal)
      fail($sformatf("%s took %0d quads in 1000 cycles, goal %0d", label, rate, summary_rate_goal));
  endtask

  task automatic run_same_bank();
    logic [25:0] key;
    memory_timing(80, 3, 10, 3, 10, 10);
    export_mode = 1;
    startup();

    // Runs of summary writers to one bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 12; k++)
        push(tile_block(k % 4, (bank & 1) + 2 * (k / 4), bank >> 1), AIM_FRONT_FULL);
    end
    wait_sent();
    wait_credits_home();
    for (int pass = 0; pass < 6; pass++) begin
      for (int bank = 0; bank < 4; bank++)
        for (int k = 0; k < 12; k++)
          push(tile_block(k % 4, (bank & 1) + 2 * (k / 4), bank >> 1), pass % 2 == 0 ? AIM_FRONT_FULL : AIM_RANDOM);
    end
    wait_sent();
    command(32'd1, "same-bank runs");

    four_bank_rewrites("four-bank rewrites");

    // One block, uniform rewrites and then per-sample merges
    key = tile_block(5, 3, 3);
    push(key, AIM_FRONT_FULL);
    wait_sent();
    same_block_stream(key, AIM_FRONT_FULL, 64, "uniform stream");
    push(key, AIM_PARTIAL);
    same_block_stream(key, AIM_PARTIAL, 64, "per-sample stream");
    same_block_stream(key, AIM_BEHIND, 48, "reject stream");

    // Same-bank mixtures of allocations, rewrites and rejects
    for (int i = 0; i < 800; i++)
      push(tile_block(rng.range(0, 3), 2 * rng.range(0, 3), 2 * rng.range(0, 3)), random_aim());

    // Uniform rewrites in random block order
    wait_pipeline_idle();
    random_order_rewrites();
    final_check("same-bank");
  endtask

  // The tile of groups 8, 9, 12 and 13, which shares no cache index with the other groups of the run
  function automatic logic [25:0] rewrite_tile_block(int k);
    return tile_block(8 + (k / 8) % 2 + 4 * (k / 128), k % 8, (k / 16) % 8);
  endfunction

  // Records drain from the write buffer only into a bank that Q2 is not reading. A rotation over the four banks
  // never fills the buffer, but a random block order can.
  task automatic random_order_rewrites();
    logic [25:0] key;
    int step;
    int rate;

    // Uniform records, every one filled and cached. The rotation blocks of groups 8 and 9 are already uniform.
    for (int k = 0; k < 256; k++) begin
      key = rewrite_tile_block(k);
      if (!model.blocks.exists(key))
        image.write_record(key, pack_record(STATE_UNIFORM, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0C00 + 32'(k)));
      push_quad(key, 16'hFFFF, 32'h9000_0000, 32'(k));
    end
    wait_pipeline_idle();

    step = 0;
    rewrite_stream(4'b1111, 0, 2400, step, rate);
    $display("random-order rewrites, four banks: %0d quads in 1000 cycles", rate);
    if (rate < summary_rate_goal)
      fail($sformatf("random-order rewrites over four banks took %0d quads in 1000 cycles, goal %0d", rate,
                     summary_rate_goal));

    // Two banks and one bank have no goal, because a bank cannot take a read and a write in one cycle
    rewrite_stream(4'b0101, 0, 1000, step, rate);
    $display("random-order rewrites, two banks: %0d quads in 1000 cycles", rate);
    rewrite_stream(4'b0001, 0, 1000, step, rate);
    $display("random-order rewrites, one bank: %0d quads in 1000 cycles", rate);

    // Raster order along the even block rows alternates banks 0 and 1, which share one drain. A record of the
    // bank that Q2 reads must not hold back one of the other bank, or the rate falls well below a quad a cycle.
    rewrite_stream(4'b0011, 1, 1000, step, rate);
    $display("raster-order rewrites, banks 0 and 1: %0d quads in 1000 cycles", rate);
    if (rate < summary_rate_goal)
      fail($sformatf("raster-order rewrites over banks 0 and 1 took %0d quads in 1000 cycles, goal %0d", rate,
                     summary_rate_goal));
  endtask

  // Quads are offered every cycle and counted after the first 200. Each block of the set comes once a lap, in a
  // fresh order or in raster order, and each quad lies in front of the one before.
  task automatic rewrite_stream(logic [3:0] banks, bit raster, int window, inout int step, output int rate);
    logic [25:0] blocks[$];
    logic [25:0] lap[$];
    longint start;
    longint window_quads;
    logic [25:0] swap;
    int pick;

    // Block k sits at (k % 16, k / 16) in the tile, so its bank {y[0], x[0]} is {k[4], k[0]}
    for (int k = 0; k < 256; k++)
      if (banks[{k[4], k[0]}])
        blocks.push_back(rewrite_tile_block(k));

    start = cycle;
    window_quads = 0;
    while (cycle - start < 200 + window) begin
      while (quad_specs.size() < QUAD_CREDITS) begin
        if (lap.size() == 0) begin
          lap = blocks;
          for (int i = lap.size() - 1; i > 0 && !raster; i--) begin
            pick = rng.range(0, i);
            swap = lap[i];
            lap[i] = lap[pick];
            lap[pick] = swap;
          end
        end
        push_quad(lap.pop_front(), 16'hFFFF, 32'h8000_0000 - 32'(step), 32'(step));
        step++;
      end
      if (cycle - start == 200)
        window_quads = quads_sent;
      @(posedge core_clk);
    end
    rate = int'((quads_sent - window_quads) * 1000 / window);
    wait_pipeline_idle();
  endtask

  task automatic run_parity();
    logic [25:0] refined[8];
    logic [25:0] uniform[8];
    memory_timing(80, 3, 10, 3, 10, 10);
    export_mode = 1;
    startup();

    // Refined and uniform blocks, all in bank 0
    for (int i = 0; i < 8; i++) begin
      refined[i] = tile_block(i % 4, 2 * (i / 4), 0);
      uniform[i] = tile_block(i % 4, 2 * (i / 4), 2);
      push(refined[i], AIM_PARTIAL);
      push(uniform[i], AIM_FRONT_FULL);
    end
    wait_sent();
    wait_credits_home();

    // A per-sample quad, then same-bank summary quads, at every phase of the row slot
    for (int round = 0; round < 160; round++) begin
      push(refined[round % 8], AIM_PARTIAL, round % 4);
      push(uniform[(round + 1) % 8], rng.chance(60) ? AIM_FRONT_FULL : AIM_BEHIND, (round / 4) % 2);
      push(uniform[(round + 2) % 8], AIM_FRONT_FULL);
      push(refined[(round + 3) % 8], AIM_PARTIAL, (round / 8) % 3);
      push(refined[(round + 3) % 8], AIM_PARTIAL);
      push(uniform[(round + 1) % 8], AIM_BEHIND);
    end
    wait_sent();
    command(32'd1, "parity");

    // Random mix inside bank 0 with idle cycles of every length
    for (int i = 0; i < 600; i++)
      push(rng.chance(50) ? refined[rng.range(0, 7)] : uniform[rng.range(0, 7)], random_aim(),
           rng.chance(30) ? rng.range(1, 3) : 0);
    final_check("parity");
  endtask

  task automatic run_misses();
    logic [25:0] group[3];
    logic [9:0] index;
    memory_timing(70, 3, 20, 3, 30, 20);
    export_mode = 1;
    preload_blocks(16);
    startup();

    // Blocks that share a cache index evict each other on every touch
    for (int set = 0; set < 6; set++) begin
      index = 10'(rng.next32());
      for (int t = 0; t < 3; t++)
        group[t] = key_from_index(index, 16'(rng.next32()));
      for (int i = 0; i < 60; i++)
        push(group[rng.range(0, 2)], rng.chance(60) ? AIM_PARTIAL : random_aim());
    end
    wait_sent();
    command(32'd1, "miss storm");

    // Entry exhaustion: more refined blocks than entries, no two on one index
    for (int i = 0; i < 300; i++)
      push(key_from_index(10'(i * 3 + 1), 16'h0123), AIM_PARTIAL);
    for (int i = 0; i < 300; i++)
      push(key_from_index(10'((i % 60) * 3 + 1), 16'h0123), rng.chance(80) ? AIM_PARTIAL : random_aim());
    wait_sent();
    command(32'd1, "entry exhaustion");
    check_counters("entry exhaustion");
    command(32'd2, "invalidate after exhaustion");
    for (int i = 0; i < 100; i++)
      push(key_from_index(10'(i * 3 + 1), 16'h0123), AIM_PARTIAL);
    wait_sent();
    fill_behind_writeback();
    final_check("misses");
  endtask

  // The first block is evicted by the second, which shares its index, and is touched again at once. Its
  // write response comes 64 cycles after the burst, and its fill read must wait for that response.
  task automatic fill_behind_writeback();
    logic [25:0] first;
    logic [25:0] second;
    transfer_t expected[$];
    first = key_from_index(10'h3FE, 16'h0A0A);
    second = key_from_index(10'h3FE, 16'h0B0B);
    memory_timing(100, 1, 2, 64, 64, 0);

    // Uniform and dirty
    push_quad(first, 16'hFFFF, 32'h1000_0000, 32'd1);
    wait_pipeline_idle();
    transfer_log_on = 1;
    push_quad(second, 16'hFFFF, 32'hFFFF_FFFF, 32'd2);
    push_quad(first, 16'hFFFF, 32'hFFFF_FFFF, 32'd3);
    wait_pipeline_idle();
    transfer_log_on = 0;
    expected = {transfer(1, 0, first), transfer(0, 0, second), transfer(0, 0, first)};
    check_transfers("uniform block behind its write-back", expected);
    command(32'd1, "uniform block behind its write-back");
    if (image.record(first) !== pack_record(STATE_UNIFORM, 32'h1000_0000, 32'h1000_0000, 32'd1))
      fail($sformatf("record of block (%0d,%0d) in L2 is %h after its refill", first[12:0], first[25:13],
                     image.record(first)));

    // Refined and dirty, so the write-back is a record and a row
    push_quad(first, 16'h00FF, 32'h0800_0000, 32'd4);
    wait_pipeline_idle();
    transfer_log_on = 1;
    push_quad(second, 16'hFFFF, 32'hFFFF_FFFF, 32'd5);
    push_quad(first, 16'hFFFF, 32'hFFFF_FFFF, 32'd6);
    wait_pipeline_idle();
    transfer_log_on = 0;
    expected = {transfer(1, 0, first), transfer(1, 1, first), transfer(0, 0, second), transfer(0, 0, first),
                 transfer(0, 1, first)};
    check_transfers("refined block behind its write-back", expected);
    command(32'd1, "refined block behind its write-back");
    memory_timing(70, 3, 20, 3, 30, 20);
  endtask

  task automatic run_flush();
    memory_timing(60, 3, 20, 30, 150, 20);
    export_mode = 1;
    preload_blocks(16);
    startup();

    // Sixteen dirty records next to each other in the sweep, flushed while credits come back slowly
    for (int set = 0; set < 4; set++)
      for (int bank = 0; bank < 4; bank++)
        push(tile_block(0, (bank & 1) + 2 * set, bank >> 1), AIM_FRONT_FULL);
    wait_sent();
    memory_timing(5, 3, 20, 30, 150, 20);
    command(32'd1, "flush with slow credits");
    memory_timing(60, 3, 20, 30, 150, 20);
    for (int round = 0; round < 8; round++) begin
      int count;
      count = rng.range(20, 200);
      for (int i = 0; i < count; i++)
        push(random_pool_key(128), random_aim());
      // Commands go out as soon as the credits are home, while the pipeline may still be busy
      wait_sent();
      command(round % 3 == 2 ? 32'd3 : 32'd1, $sformatf("flush %0d", round));
      if (round % 4 == 1) begin
        // A second flush finds nothing dirty and writes nothing
        record_writes = 0;
        row_writes = 0;
        command(32'd1, "clean flush");
        if (record_writes != 0 || row_writes != 0)
          fail($sformatf("clean flush wrote %0d records and %0d rows", record_writes, row_writes));
      end
    end
    command_meets_quads();
    final_check("flush");
  endtask

  // A COMMAND sent while per-sample quads fill the FIFO runs after them, and quads sent once its write-back
  // has begun wait in the FIFO until it is answered. Those quads lie behind every depth, so the model needs
  // no write-back of theirs.
  task automatic command_meets_quads();
    logic [25:0] blocks[16];
    logic [31:0] rdata;
    longint credits_before;
    longint start;
    int outstanding;
    bit answered;
    for (int i = 0; i < 16; i++) begin
      blocks[i] = rotation_block(3, i);
      push(blocks[i], AIM_FRONT_FULL);
    end
    wait_pipeline_idle();

    for (int i = 0; i < 16; i++)
      push(blocks[i], AIM_PARTIAL);
    wait_sent();
    outstanding = QUAD_CREDITS - quad_credits;
    if (outstanding < 4)
      fail($sformatf("only %0d quads were in flight when the COMMAND was sent", outstanding));
    credits_before = credits_returned;
    fork
      reg_access(1, WORD_COMMAND, 32'd1, rdata, answered);
      begin
        start = cycle;
        while (!(mem_req_valid === 1'b1 && mem_req_write === 1'b1) && cycle - start < 20000)
          @(posedge core_clk);
        for (int i = 0; i < 8; i++)
          push_quad(blocks[i], 16'hFFFF, 32'hFFFF_FFFF, 32'(i));
      end
    join
    if (!answered)
      fail("COMMAND sent behind queued quads was not answered");
    if (credits_returned - credits_before != outstanding)
      fail($sformatf("%0d credits came back between the COMMAND and its answer, %0d quads were ahead of it",
                     credits_returned - credits_before, outstanding));
    if (model.check_image("command behind queued quads", 6) != 0)
      fail("command behind queued quads: L2 image differs from the model");
    wait_pipeline_idle();
  endtask

  task automatic run_reset();
    logic [25:0] first;
    logic [25:0] second;
    logic [31:0] value;
    memory_timing(70, 3, 25, 3, 40, 20);
    export_mode = 1;
    preload_blocks(16);
    startup();

    // A refined, dirty block is lost at reset and must not merge into the entry's next owner
    first = tile_block(1, 2, 2);
    second = tile_block(2, 5, 1);
    push(first, AIM_FRONT_FULL);
    push(first, AIM_PARTIAL);
    wait_sent();
    wait_credits_home();
    wait_cycles(30);
    apply_reset(4, 1);
    push(second, AIM_PARTIAL);
    push(first, AIM_PARTIAL);
    push(first, AIM_PARTIAL);
    wait_sent();
    final_check("reset with a refined block");

    // Resets in mid-traffic, with a register read and a quad in the first cycle after
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 400; i++)
        push(random_pool_key(256), random_aim());
      wait_cycles(rng.range(20, 400));
      apply_reset(rng.range(1, 6), 1);
      wait_first_credit();
      if (first_credit_edge - release_edge < CLEAR_CYCLES)
        fail($sformatf("first credit %0d cycles after reset", first_credit_edge - release_edge));
      if (quad_specs.size() > 0 && first_quad_after_reset_edge != first_credit_edge)
        fail("no quad went out with the first credit after reset");
      check_counters_zero_or_model($sformatf("reset %0d", round));
      final_check($sformatf("reset %0d", round));
    end

    // Reset while a flush command is running
    for (int i = 0; i < 300; i++)
      push(random_pool_key(256), random_aim());
    wait_sent();
    quad_pause = 1;
    wait_credits_home();
    fork
      begin
        logic [31:0] rdata;
        bit answered;
        reg_access(1, WORD_COMMAND, 32'd1, rdata, answered);
      end
      begin
        wait_cycles(rng.range(2, 30));
        apply_reset(3, 1);
      end
    join
    quad_pause = 0;
    wait_credits_home(2000);
    final_check("reset during flush");
  endtask

  // Two laps of the eviction pointer
  task automatic run_evictions();
    logic [25:0] blocks[2 * ENTRIES];
    logic [31:0] value;
    int refills;
    memory_timing(80, 3, 12, 3, 16, 10);
    export_mode = 1;
    startup();
    victim_order_on = 1;
    victim_pointer = 0;

    // Fresh blocks on distinct cache indices, one allocation each
    for (int i = 0; i < 2 * ENTRIES; i++) begin
      blocks[i] = key_from_index(10'(3 * i + 5), 16'h0321);
      if (i >= ENTRIES)
        expected_victims.push_back(blocks[i - ENTRIES]);
      push(blocks[i], AIM_PARTIAL);
    end
    wait_pipeline_idle();
    if (expected_victims.size() != 0)
      fail($sformatf("%0d evictions missing after the first lap", expected_victims.size()));
    reg_read(WORD_EVICTIONS, value);
    if (value != ENTRIES)
      fail($sformatf("EVICTIONS is %0d after the first lap, expected %0d", value, ENTRIES));
    reg_read(WORD_ENTRIES_USED, value);
    if (value != ENTRIES)
      fail($sformatf("ENTRIES_USED is %0d after the first lap, expected %0d", value, ENTRIES));
    reg_read(WORD_MISSES, value);
    if (value != 2 * ENTRIES)
      fail($sformatf("MISSES is %0d after the first lap, expected %0d", value, 2 * ENTRIES));

    // Refills of evicted blocks come back refined and evict from entry 0 on
    refills = 32;
    for (int i = 0; i < refills; i++) begin
      expected_victims.push_back(blocks[ENTRIES + i]);
      push(blocks[i], AIM_PARTIAL);
    end
    wait_pipeline_idle();
    if (expected_victims.size() != 0)
      fail($sformatf("%0d evictions missing after the refills", expected_victims.size()));
    reg_read(WORD_EVICTIONS, value);
    if (value != ENTRIES + refills)
      fail($sformatf("EVICTIONS is %0d after the refills, expected %0d", value, ENTRIES + refills));
    victim_order_on = 0;

    // Refined fills behind a uniform victim, which frees no entry. Round 0 has a clean victim and dirty
    // owners, round 1 a dirty victim and owners that the flush ending round 0 left clean.
    for (int round = 0; round < 2; round++)
      refined_fill_without_entry(round, blocks[ENTRIES + refills + 2 * round],
                                 blocks[ENTRIES + refills + 2 * round + 1]);
    final_check("evictions");
  endtask

  // Every entry is taken and the entry at the pointer belongs to owner. A tag miss on a block that L2 holds
  // refined finds a uniform victim, so the miss unit must evict owner (writing it back if dirty) between the
  // record read and the row read. Owner then fills again and evicts next_owner the same way.
  task automatic refined_fill_without_entry(int round, logic [25:0] owner, logic [25:0] next_owner);
    logic [25:0] filled;
    logic [25:0] victim;
    logic [31:0] depth[SAMPLES];
    logic [31:0] id[SAMPLES];
    logic [31:0] evictions;
    logic [31:0] misses;
    logic [1023:0] row;
    transfer_t expected[$];
    string label;
    label = $sformatf("refined fill without entry %0d", round);

    // An index that the laps leave unused
    filled = key_from_index(10'(300 + 3 * round), 16'h0456);
    victim = key_from_index(10'(300 + 3 * round), 16'h0789);
    for (int s = 0; s < SAMPLES; s++) begin
      depth[s] = 32'h2000_0000 + 32'(s << 12);
      id[s] = 32'h0000_0A00 + 32'(s);
    end
    image.preload_refined(filled, depth, id, 32'h3000_0000, 32'h0000_0A10);

    // Victim cached uniform, clean in round 0 and dirty in round 1
    push_quad(victim, 16'hFFFF, round == 0 ? 32'hFFFF_FFFF : 32'h1000_0000, 32'd2);
    wait_pipeline_idle();
    reg_read(WORD_EVICTIONS, evictions);
    reg_read(WORD_MISSES, misses);

    // Tag miss, then per-sample merges into the new entry
    transfer_log_on = 1;
    push_quad(filled, 16'hF000, 32'h0800_0000, 32'd3);
    push_quad(filled, 16'h00FF, 32'h1000_0000, 32'd4);
    wait_pipeline_idle();
    if (round == 1)
      expected.push_back(transfer(1, 0, victim));
    expected.push_back(transfer(0, 0, filled));
    if (round == 0) begin
      expected.push_back(transfer(1, 0, owner));
      expected.push_back(transfer(1, 1, owner));
    end
    expected.push_back(transfer(0, 1, filled));
    check_transfers(label, expected);
    expect_word(WORD_EVICTIONS, evictions + 1, "EVICTIONS", label);
    expect_word(WORD_MISSES, misses + 1, "MISSES", label);
    expect_word(WORD_ENTRIES_USED, ENTRIES, "ENTRIES_USED", label);

    // The evicted block comes back refined and takes the next entry
    push_quad(owner, 16'h0F00, 32'h0000_1000, 32'd5);
    wait_pipeline_idle();
    transfer_log_on = 0;
    expected = {transfer(0, 0, owner)};
    if (round == 0) begin
      expected.push_back(transfer(1, 0, next_owner));
      expected.push_back(transfer(1, 1, next_owner));
    end
    expected.push_back(transfer(0, 1, owner));
    check_transfers({label, ", refill"}, expected);
    expect_word(WORD_EVICTIONS, evictions + 2 - round, "EVICTIONS", {label, ", refill"});
    expect_word(WORD_MISSES, misses + 2, "MISSES", {label, ", refill"});
    expect_word(WORD_ENTRIES_USED, ENTRIES, "ENTRIES_USED", {label, ", refill"});

    command(32'd1, label);
    row = image.row(filled);
    for (int s = 0; s < SAMPLES; s++)
      if (row[64*s+32 +: 32] !== (s >= 12 ? 32'd3 : s < 8 ? 32'd4 : 32'h0000_0A00 + 32'(s)))
        fail($sformatf("%s: sample %0d of block (%0d,%0d) has id %h after the flush", label, s, filled[12:0],
                       filled[25:13], row[64*s+32 +: 32]));
  endtask

  // Write buffer. The eviction rounds come first, while the eviction pointer still stands at entry 0.
  task automatic run_write_buffer();
    memory_timing(80, 3, 10, 3, 10, 10);
    export_mode = 1;
    startup();
    eviction_behind_buffer();
    command(32'd2, "invalidate after the eviction rounds");
    for (int round = 0; round < 6; round++)
      replace_meets_drain(round);
    reservations_given_back();
    final_check("write buffer");
  endtask

  // All 256 entries are taken, and each round gives the owner of the entry at the eviction pointer a
  // per-sample quad that lowers its min_depth. An allocation right behind it misses for want of an entry, so
  // the eviction takes that owner while its new record may still be in the write buffer. Five refined blocks of
  // the same bank pair go round before it, so their records fill the lower slots and drain first.
  task automatic eviction_behind_buffer();
    localparam int ROUNDS = 24;
    localparam int TURN = 5;
    logic [25:0] owners[ENTRIES];
    logic [25:0] takers[ROUNDS];
    int step;

    // Owners of entries 0 to 28 in bank 1, the rest in bank 2
    for (int i = 0; i < ENTRIES; i++)
      owners[i] = key_from_index(i < ROUNDS + TURN ? 10'h100 + 10'(i) : 10'h200 + 10'(i), 16'h0357);
    for (int r = 0; r < ROUNDS; r++)
      takers[r] = key_from_index(10'h100 + 10'(200 + r), 16'h0246);
    for (int r = 0; r < ROUNDS; r++)
      push(takers[r], AIM_FRONT_FULL);
    for (int i = 0; i < ENTRIES; i++)
      push(owners[i], AIM_PARTIAL);
    wait_pipeline_idle();
    expect_word(WORD_ENTRIES_USED, ENTRIES, "ENTRIES_USED", "eviction rounds");

    step = 0;
    for (int r = 0; r < ROUNDS; r++) begin
      for (int i = 0; i < 20; i++) begin
        push(owners[ROUNDS + step % TURN], AIM_PARTIAL);
        step++;
      end
      push_quad(owners[r], 16'h000F, 32'h0100_0000 - 32'(r), 32'h0000_0E00 + 32'(r));
      push(takers[r], AIM_PARTIAL);

      // These quads hold Q2 on bank 1 until the miss, so no record of the pair drains before it
      for (int i = 0; i < 4; i++) begin
        push(owners[ROUNDS + step % TURN], AIM_PARTIAL);
        step++;
      end
      wait_pipeline_idle();
    end
    command(32'd1, "eviction rounds");
    check_counters("eviction rounds");
  endtask

  // Four blocks of bank 0 in turn keep replacing their own records in the write buffer. Every sixth quad reads
  // bank 2 instead, which lets the lowest record of banks 0 and 1 drain, often in the cycle in which the next
  // record of its index arrives. The 64 blocks of bank 0 that follow fill the buffer, where a free count that
  // runs high would admit a record with no entry left for it.
  task automatic replace_meets_drain(int round);
    logic [25:0] turn[4];
    logic [25:0] other[4];
    for (int k = 0; k < 4; k++) begin
      turn[k] = tile_block(1, 2 * k, 0);
      other[k] = tile_block(1, 2 * k, 1);
    end
    for (int i = 0; i < 600; i++) begin
      if (i % 6 == 5)
        push(other[(i / 6) % 4], rng.chance(70) ? AIM_FRONT_FULL : AIM_BEHIND);
      else
        push(turn[(i - i / 6) % 4], rng.chance(70) ? AIM_FRONT_FULL : AIM_BEHIND);
    end
    for (int i = 0; i < 400; i++)
      push(tile_block(2 + rng.range(0, 3), 2 * rng.range(0, 3), 2 * rng.range(0, 3)), random_aim());
    wait_sent();
    command(32'd1, $sformatf("replace meets drain %0d", round));
  endtask

  // A replace and a miss flush give their reservations back. An entry lost either way leaves Q1 waiting with
  // a free entry in the buffer, which shows first as a lower rate and at last as a slice that takes no quad.
  task automatic reservations_given_back();
    logic [25:0] turn[4];
    logic [25:0] group[3];
    logic [9:0] index;

    // Uniform rewrites of four blocks of one bank, each replacing the record of its previous quad
    for (int k = 0; k < 4; k++)
      turn[k] = tile_block(6, 2 * k, 0);
    for (int i = 0; i < 800; i++)
      push(turn[i % 4], AIM_FRONT_FULL);
    wait_sent();
    four_bank_rewrites("four-bank rewrites after replaces");

    // Blocks that share a cache index evict each other while Q2 to Q4 hold quads
    for (int set = 0; set < 4; set++) begin
      index = 10'(rng.next32());
      for (int t = 0; t < 3; t++)
        group[t] = key_from_index(index, 16'(rng.next32()));
      for (int i = 0; i < 50; i++)
        push(group[rng.range(0, 2)], random_aim());
    end
    wait_sent();
    four_bank_rewrites("four-bank rewrites after misses");
  endtask

  // STATUS busy bit behind one lone quad
  task automatic run_status();
    logic [25:0] refined;
    logic [25:0] uniform;
    int arrival;
    int row_last;
    int uniform_last;
    int step;
    memory_timing(80, 3, 10, 3, 10, 10);
    export_mode = 1;
    startup();

    // One refined block and one uniform block, both cached
    refined = tile_block(2, 1, 1);
    uniform = tile_block(2, 2, 1);
    push_quad(refined, 16'hFFFF, 32'h8000_0000, 32'd1);
    push_quad(refined, 16'h00FF, 32'h7000_0000, 32'd2);
    push_quad(uniform, 16'hFFFF, 32'h8000_0000, 32'd3);
    wait_pipeline_idle();

    // Cycles from the edge at which the slice samples the quad. Pins, Q0, P1 to P6 and Q1 to Q4 take
    // one each and P2 two at 8 lanes. A row quad reads at its Q5 cycle if that is even and writes 3
    // cycles later (its second half 5 at 8 lanes), or one cycle later again from an odd Q5 cycle. A
    // uniform rewrite leaves its record in the write buffer for one cycle.
    arrival = lanes == 8 ? 13 : 12;
    row_last = arrival + (lanes == 8 ? 5 : 3);
    uniform_last = arrival + 1;

    // Both slot parities, reads in the last four cycles that are busy at either parity
    step = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = row_last - 3; offset <= row_last; offset++) begin
        busy_trial(refined, step[0] ? 16'h0F0F : 16'hF0F0, 32'h6000_0000 - 32'(step), 32'h0000_0500 + 32'(step),
                   OUTCOME_PER_SAMPLE, parity, offset, row_last + 1, "per-sample quad");
        step++;
      end
      for (int offset = uniform_last - 3; offset <= uniform_last; offset++) begin
        busy_trial(uniform, 16'hFFFF, 32'h7000_0000 - 32'(step), 32'h0000_0500 + 32'(step), OUTCOME_UNIFORM,
                   parity, offset, uniform_last, "uniform rewrite");
        step++;
      end
    end
    final_check("status");
  endtask

  // The slice samples the quad at edge start and a read at start + offset, where bit 2 must be 1. A read
  // sampled STATUS_LAG + 1 cycles after the quad's latest busy cycle must find it 0.
  task automatic busy_trial(logic [25:0] key, logic [15:0] mask, logic [31:0] z0, logic [31:0] prim_id,
                            outcome_e outcome, int parity, int offset, int latest, string label);
    longint start;
    logic [31:0] status;
    wait_pipeline_idle();

    start = cycle + 4;
    if (start[0] != parity[0])
      start++;
    quad_hold_until = start - 1;
    push_quad(key, mask, z0, prim_id);

    timed_status(start + offset, status);
    if (last_quad_edge != start - 1)
      fail($sformatf("%s: quad sent at edge %0d, planned for %0d", label, last_quad_edge, start - 1));
    else if (last_quad_outcome != outcome)
      fail($sformatf("%s: the model gives %s, the trial needs %s", label, outcome_name(last_quad_outcome),
                     outcome_name(outcome)));
    if (status[2] !== 1'b1)
      fail($sformatf("%s: STATUS bit 2 is 0 in a read sampled %0d cycles after the quad (edge parity %0d), %s",
                     label, offset, parity, "while the quad is still in a busy stage"));

    timed_status(start + latest + STATUS_LAG + 1, status);
    if (status[2] !== 1'b0)
      fail($sformatf("%s: STATUS bit 2 is still 1 in a read sampled %0d cycles after the quad (edge parity %0d)",
                     label, latest + STATUS_LAG + 1, parity));
    quad_hold_until = 0;
  endtask

  task automatic timed_status(longint sample_edge, output logic [31:0] value);
    value = 'x;
    if (sample_edge < cycle + 3) begin
      fail($sformatf("timed STATUS read for edge %0d set at cycle %0d", sample_edge, cycle));
      return;
    end
    timed_read_done = 0;
    timed_read_edge = sample_edge;
    while (!timed_read_done) begin
      @(posedge core_clk);
      if (cycle > sample_edge + 40) begin
        fail($sformatf("timed STATUS read sampled at edge %0d not answered", sample_edge));
        break;
      end
    end
    timed_read_edge = -1;
    if (timed_read_done) begin
      value = timed_value;
      if (timed_answer_edge != sample_edge + 2)
        fail($sformatf("STATUS read sampled at edge %0d answered at edge %0d", sample_edge, timed_answer_edge));
    end
  endtask

  task automatic wait_first_credit();
    longint start;
    start = cycle;
    while (first_credit_edge < 0) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail("no quad credit within 2000 cycles of reset");
        break;
      end
    end
  endtask

  // Counters after a reset count only the quads sent since it
  task automatic check_counters_zero_or_model(string label);
    wait_sent();
    quad_pause = 1;
    wait_credits_home();
    wait_status_idle();
    check_counters(label);
    quad_pause = 0;
  endtask

  // Main sequence
  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    image = new(32'hFFFF_F000 + 32'(rng.range(0, 4095)), rng.next32());
    model = new(image);
    base_tile_key = {13'(32 * rng.range(0, 200)), 13'(256 * rng.range(0, 28))};
    misses_base = 0;
    misses_exact = 1;
    memory_timing(80, 3, 10, 3, 10, 10);
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "random": run_random(0);
      "slow": run_random(1);
      "same_bank": run_same_bank();
      "parity": run_parity();
      "misses": run_misses();
      "flush": run_flush();
      "reset": run_reset();
      "evictions": run_evictions();
      "write_buffer": run_write_buffer();
      "status": run_status();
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
