// Miss unit: owns the memory link and, while the pipeline is empty, the cache macros.
// After reset it clears the summary banks. A miss writes back the victim record (and its row when
// refined and dirty), then fills the record and, for a refined block, its row into a new entry; when
// no entry is free the entry at the eviction pointer is written back and its record invalidated first.
// Flush and invalidate visit every record in turn. A job ends only when every write has its response.
module vbw_miss_unit
  import vbw_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // jobs
  input  logic         miss_start,
  input  logic         miss_need_entry,
  input  logic [9:0]   miss_index,
  input  logic [15:0]  miss_tag,
  input  logic         command_start,
  input  logic         command_invalidate,
  input  logic         quiet,
  output logic         busy,
  output logic         clearing,
  output logic         serving_miss,
  output logic         serving_command,
  output logic         command_done,
  output logic         count_fill,
  output logic         count_eviction,

  // summary banks
  output logic [3:0]   bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,
  input  logic [127:0] bank_rdata [4],

  // refinement macros
  output logic [7:0]   row_enable,
  output logic         row_write,
  output logic [7:0]   row_addr,
  output logic [127:0] row_wdata,
  input  logic [127:0] row_rdata [8],

  // allocator
  input  logic [7:0]   pick_entry,
  input  logic         any_free,
  output logic         take,
  output logic [9:0]   take_owner,
  output logic         give_back,
  output logic [7:0]   give_back_entry,
  output logic         give_back_all,
  output logic [7:0]   owner_entry,
  input  logic [9:0]   owner_index,

  // memory link
  output logic         mem_req_valid,
  output logic         mem_req_write,
  output logic [26:0]  mem_req_addr,
  output logic [127:0] mem_req_data,
  output logic         mem_req_last,
  input  logic         mem_req_credit,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_data,
  input  logic         mem_rsp_last,
  input  logic         mem_rsp_wdone
);

  typedef enum logic [4:0] {
    CLEAR, IDLE, QUIET, OWNER, READ, LOOK, DECIDE, ROW_READ, ROW_SEND, ROW_WAIT, AFTER, NEXT,
    FILL_REQUEST, FILL_WAIT, FILL_DECIDE, FILL_TAKE, ROW_FILL, FILL_WRITE, FINISH
  } state_t;

  typedef enum logic [1:0] {
    JOB_FILL, JOB_ENTRY, JOB_FLUSH, JOB_INVALIDATE
  } job_t;

  typedef enum logic [1:0] {
    SEND_RECORD_WRITE, SEND_ROW_WRITE, SEND_RECORD_READ, SEND_ROW_READ
  } send_t;

  state_t      state;
  job_t        job;
  logic        evicting;
  logic [7:0]  clear_count;
  logic [9:0]  sweep_count;
  logic [9:0]  visit_index;
  record_t     visit;
  logic [9:0]  job_index;
  logic [15:0] job_tag;
  logic [127:0] fill_data;
  record_t     fill_record;
  logic [7:0]  fill_entry;
  logic [7:0]  victim_entry;
  logic [2:0]  fill_beat;

  logic [9:0]  sweep_next;
  record_t     visit_clean;
  logic        visit_valid;
  logic        visit_dirty;
  logic        visit_refined;

  // sender
  logic        send_go;
  send_t       send_kind;
  logic [26:0] send_address;
  logic [3:0]  send_left;
  logic [2:0]  send_beat;
  logic        send_writes;
  logic        send_row_data;
  logic [26:0] send_addr_q;
  logic [97:0] send_record;
  logic        sender_idle;
  logic        beat_out;
  logic [1:0]  credits;
  logic [11:0] outstanding;

  assign visit_valid   = visit.state == STATE_UNIFORM || visit.state == STATE_REFINED;
  assign visit_dirty   = visit_valid && visit.dirty;
  assign visit_refined = visit.state == STATE_REFINED;

  // sweep visits sets in order, the four banks of a set in turn
  assign sweep_next = sweep_count + 10'd1;

  always_comb begin
    visit_clean       = visit;
    visit_clean.dirty = 1'b0;
  end

  assign busy        = state != IDLE;
  assign clearing    = state == CLEAR;
  assign serving_miss    = busy && !clearing && (job == JOB_FILL || job == JOB_ENTRY);
  assign serving_command = busy && !clearing && (job == JOB_FLUSH || job == JOB_INVALIDATE);
  assign owner_entry = victim_entry;
  assign take_owner  = job_index;
  assign sender_idle = send_left == 0;

  // filled record: invalid or unused states in memory read as a far uniform block
  always_comb begin
    fill_record       = record_t'(fill_data);
    fill_record.zero  = '0;
    fill_record.tag   = job_tag;
    fill_record.dirty = 1'b0;
    if (fill_data[97:96] == STATE_REFINED) begin
      fill_record.ref_ptr = fill_entry;
    end else if (fill_data[97:96] == STATE_UNIFORM) begin
      fill_record.ref_ptr = '0;
    end else begin
      fill_record.ref_ptr   = '0;
      fill_record.state     = STATE_UNIFORM;
      fill_record.cover_id  = '0;
      fill_record.max_depth = '1;
      fill_record.min_depth = '1;
    end
  end

  // job sequence
  always_comb begin
    bank_enable     = '0;
    bank_write      = 1'b0;
    bank_addr       = visit_index[7:0];
    bank_wdata      = '0;
    row_enable      = '0;
    row_write       = 1'b0;
    row_addr        = visit.ref_ptr;
    row_wdata       = mem_rsp_data;
    take            = 1'b0;
    give_back       = 1'b0;
    give_back_entry = visit.ref_ptr;
    give_back_all   = 1'b0;
    send_go         = 1'b0;
    send_kind       = SEND_RECORD_WRITE;
    send_address    = {1'b0, block_address(visit.tag, visit_index)};
    count_fill      = 1'b0;
    count_eviction  = 1'b0;
    command_done    = 1'b0;

    case (state)
      CLEAR: begin
        bank_enable = 4'hF;
        bank_write  = 1'b1;
        bank_addr   = clear_count;
      end

      READ: begin
        bank_enable[visit_index[9:8]] = 1'b1;
      end

      DECIDE: begin
        send_go        = visit_dirty && sender_idle;
        count_eviction = visit_dirty && sender_idle && (evicting || job == JOB_FILL);
      end

      ROW_READ: begin
        row_enable = 8'hFF;
      end

      ROW_SEND: begin
        send_go      = sender_idle;
        send_kind    = SEND_ROW_WRITE;
        send_address = {1'b1, block_address(visit.tag, visit_index)};
      end

      AFTER: begin
        if (evicting) begin
          bank_enable[visit_index[9:8]] = 1'b1;
          bank_write                    = 1'b1;
          give_back                     = 1'b1;
        end else if (job == JOB_FILL) begin
          give_back = visit_refined;
        end else if (job == JOB_FLUSH) begin
          bank_enable[visit_index[9:8]] = visit_dirty;
          bank_write                    = 1'b1;
          bank_wdata                    = visit_clean;
        end else begin
          bank_enable[visit_index[9:8]] = visit_valid;
          bank_write                    = 1'b1;
        end
      end

      NEXT: begin
        give_back_all = job == JOB_INVALIDATE && sweep_count == 10'd1023;
      end

      FILL_REQUEST: begin
        send_go      = sender_idle;
        send_kind    = SEND_RECORD_READ;
        send_address = {1'b0, block_address(job_tag, job_index)};
        count_fill   = sender_idle;
      end

      FILL_TAKE: begin
        take         = sender_idle;
        send_go      = sender_idle;
        send_kind    = SEND_ROW_READ;
        send_address = {1'b1, block_address(job_tag, job_index)};
      end

      ROW_FILL: begin
        row_enable = mem_rsp_valid ? 8'b1 << fill_beat : 8'b0;
        row_write  = 1'b1;
        row_addr   = fill_entry;
      end

      FILL_WRITE: begin
        bank_enable[job_index[9:8]] = 1'b1;
        bank_write                  = 1'b1;
        bank_addr                   = job_index[7:0];
        bank_wdata                  = fill_record;
      end

      FINISH: begin
        command_done = sender_idle && outstanding == 0
                       && (job == JOB_FLUSH || job == JOB_INVALIDATE);
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= CLEAR;
      job          <= JOB_FILL;
      evicting     <= 1'b0;
      clear_count  <= '0;
      sweep_count  <= '0;
      victim_entry <= '0;
    end else begin
      case (state)
        CLEAR: begin
          clear_count <= clear_count + 8'd1;
          if (clear_count == 8'd255) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (miss_start) begin
            job       <= miss_need_entry ? JOB_ENTRY : JOB_FILL;
            job_index <= miss_index;
            job_tag   <= miss_tag;
            state     <= QUIET;
          end else if (command_start) begin
            job         <= command_invalidate ? JOB_INVALIDATE : JOB_FLUSH;
            sweep_count <= '0;
            state       <= QUIET;
          end
        end

        QUIET: begin
          if (quiet) begin
            evicting <= 1'b0;
            case (job)
              JOB_FILL: begin
                visit_index <= job_index;
                state       <= READ;
              end
              JOB_ENTRY: begin
                state <= any_free ? FINISH : OWNER;
              end
              default: begin
                visit_index <= {sweep_count[1:0], sweep_count[9:2]};
                state       <= READ;
              end
            endcase
          end
        end

        OWNER: begin
          visit_index <= owner_index;
          evicting    <= 1'b1;
          state       <= READ;
        end

        READ: begin
          state <= LOOK;
        end

        LOOK: begin
          visit <= record_t'(bank_rdata[visit_index[9:8]]);
          state <= DECIDE;
        end

        // A dirty record waits here until the previous write has left the sender
        DECIDE: begin
          if (!visit_dirty) begin
            state <= AFTER;
          end else if (sender_idle) begin
            state <= visit_refined ? ROW_READ : AFTER;
          end
        end

        ROW_READ: begin
          state <= ROW_SEND;
        end

        ROW_SEND: begin
          if (sender_idle) begin
            state <= ROW_WAIT;
          end
        end

        ROW_WAIT: begin
          if (sender_idle) begin
            state <= AFTER;
          end
        end

        AFTER: begin
          if (evicting) begin
            evicting     <= 1'b0;
            victim_entry <= victim_entry + 8'd1;
            state        <= job == JOB_ENTRY ? FINISH : FILL_TAKE;
          end else if (job == JOB_FILL) begin
            state <= FILL_REQUEST;
          end else begin
            state <= NEXT;
          end
        end

        NEXT: begin
          if (sweep_count == 10'd1023) begin
            state <= FINISH;
          end else begin
            sweep_count <= sweep_next;
            visit_index <= {sweep_next[1:0], sweep_next[9:2]};
            state       <= READ;
          end
        end

        FILL_REQUEST: begin
          if (sender_idle) begin
            state <= FILL_WAIT;
          end
        end

        FILL_WAIT: begin
          if (mem_rsp_valid) begin
            fill_data <= mem_rsp_data;
            state     <= FILL_DECIDE;
          end
        end

        FILL_DECIDE: begin
          if (fill_data[97:96] != STATE_REFINED) begin
            state <= FILL_WRITE;
          end else if (any_free) begin
            state <= FILL_TAKE;
          end else begin
            state <= OWNER;
          end
        end

        FILL_TAKE: begin
          if (sender_idle) begin
            fill_entry <= pick_entry;
            fill_beat  <= '0;
            state      <= ROW_FILL;
          end
        end

        ROW_FILL: begin
          if (mem_rsp_valid) begin
            fill_beat <= fill_beat + 3'd1;
            if (mem_rsp_last) begin
              state <= FILL_WRITE;
            end
          end
        end

        FILL_WRITE: begin
          state <= FINISH;
        end

        FINISH: begin
          if (sender_idle && outstanding == 0) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sender: one beat a cycle while credits last
  assign beat_out = !sender_idle && credits != 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_left     <= '0;
      mem_req_valid <= 1'b0;
      credits       <= 2'd2;
      outstanding   <= '0;
    end else begin
      mem_req_valid <= beat_out;
      if (send_go) begin
        send_left <= send_kind == SEND_ROW_WRITE ? 4'd8 : 4'd1;
      end else if (beat_out) begin
        send_left <= send_left - 4'd1;
      end
      credits     <= credits - 2'(beat_out) + 2'(mem_req_credit);
      outstanding <= outstanding + 12'(beat_out && send_writes && send_left == 4'd1)
                     - 12'(mem_rsp_wdone);
    end
  end

  always_ff @(posedge clk) begin
    if (send_go) begin
      send_writes   <= send_kind == SEND_RECORD_WRITE || send_kind == SEND_ROW_WRITE;
      send_row_data <= send_kind == SEND_ROW_WRITE;
      send_addr_q   <= send_address;
      send_record   <= visit[97:0];
      send_beat     <= '0;
    end else if (beat_out) begin
      send_beat <= send_beat + 3'd1;
    end
    if (beat_out) begin
      mem_req_write <= send_writes;
      mem_req_addr  <= send_addr_q;
      mem_req_last  <= send_left == 4'd1;
      mem_req_data  <= send_row_data ? row_rdata[send_beat] : {30'b0, send_record};
    end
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
      assert (!(miss_start && state != IDLE))
        else $error("miss while the miss unit is busy");
      assert (!(send_go && !sender_idle))
        else $error("send while the sender is busy");
      assert (!(state == AFTER && evicting && (!visit_refined || visit.ref_ptr != victim_entry)))
        else $error("owner table names a record that does not hold the entry");
      assert (!(mem_rsp_valid && state != FILL_WAIT && state != ROW_FILL))
        else $error("memory response without a read");
    end
  end
`endif

endmodule
