module slice_event_queue #(
  parameter int LOOKBACK_DEPTH = 16
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  input  logic            detect0_valid,
  input  logic [63:0]     detect0_word,
  input  logic            detect1_valid,
  input  logic [63:0]     detect1_word,

  input  logic [31:0]     ts_now,
  input  logic [31:0]     expire_age,
  input  logic            hold_binning,

  output logic            bin_valid,
  input  logic            bin_ready,
  output logic [1:0]      bin_kind,
  output logic            bin_lane,
  output logic [2:0]      bin_slot,
  output logic [31:0]     bin_ts,
  output logic            bin_backlog,

  output logic            evt_valid,
  output logic [15:0]     evt_data,
  input  logic            evt_ready,

  output logic            evt_drop,
  output logic            bin_lost,
  input  logic            perf_clear,
  output logic [15:0]     perf_accept,

  output logic [7:0][5:0] slot_count,
  output logic [7:0][4:0] slot_wptr
);

  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_LOAD  = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  localparam int BACKLOG_DEPTH = 8;
  localparam int REPORT_DEPTH  = 4;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sram_ce;
  logic [7:0]  sram_addr;

  // event intake

  logic        staged_valid;
  logic [63:0] staged_word;
  logic        write_valid;
  logic        write_lane;
  logic [63:0] write_word;
  logic [2:0]  write_slot;
  logic [4:0]  write_ptr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= detect0_valid && detect1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (detect0_valid && detect1_valid) begin
      staged_word <= detect1_word;
    end
  end

  // A lane closes at most one pulse in 4 cycles, so the staged lane 1 event
  // never meets a new event in its write cycle. The check is armed by the
  // first reset, because the start state is random.
`ifndef SYNTHESIS
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen && staged_valid)
      assert (!detect0_valid && !detect1_valid)
        else $error("event queue intake: a new event met the staged lane 1 event");
  end
`endif

  always_comb begin
    write_valid = staged_valid || detect0_valid || detect1_valid;
    write_lane  = staged_valid || !detect0_valid;
    if (staged_valid) begin
      write_word = staged_word;
    end else if (detect0_valid) begin
      write_word = detect0_word;
    end else begin
      write_word = detect1_word;
    end
  end

  assign write_slot = write_word[2:0];
  assign write_ptr  = slot_wptr[write_slot];

  // slot counts and expiry sweep

  logic       sweep_dec;
  logic [2:0] sweep_slot;

  logic [7:0][5:0] slot_count_next;
  logic [7:0][4:0] slot_wptr_next;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic       increment;
    logic       decrement;
    logic [6:0] count_sum;

    assign increment = write_valid && write_slot == 3'(s);
    assign decrement = sweep_dec && sweep_slot == 3'(s);
    assign count_sum = 7'(slot_count[s]) + 7'(increment) - 7'(decrement);

    assign slot_count_next[s] = (count_sum > 7'd32) ? 6'd32 : count_sum[5:0];
    assign slot_wptr_next[s]  = slot_wptr[s] + 5'(increment);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        slot_count[s] <= '0;
        slot_wptr[s]  <= '0;
      end else begin
        slot_count[s] <= slot_count_next[s];
        slot_wptr[s]  <= slot_wptr_next[s];
      end
    end
  end

  localparam int SWEEP_INTERVAL = 16;

  logic [3:0]  sweep_timer;
  logic        sweep_due;
  logic        sweep_issue;
  logic        sweep_skip;
  logic [4:0]  sweep_oldest;
  logic [4:0]  sweep_oldest_now;
  logic        sweep_read_q;
  logic        sweep_age_q;
  logic        sweep_check_q;
  logic [31:0] sweep_ts;
  logic [31:0] sweep_age;
  logic        load_issue;

  assign sweep_oldest_now = slot_wptr[sweep_slot] - 5'(slot_count[sweep_slot]);
  assign sweep_skip       = sweep_due && slot_count[sweep_slot] == 6'd0;
  assign sweep_issue      = sweep_due && !sweep_skip && !write_valid && !load_issue;

  // drop the decrement when a write to a full slot moved its oldest entry
  // while the check was in flight
  assign sweep_dec = sweep_check_q && sweep_age > expire_age && sweep_oldest == sweep_oldest_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_timer   <= '0;
      sweep_due     <= 1'b0;
      sweep_slot    <= '0;
      sweep_read_q  <= 1'b0;
      sweep_age_q   <= 1'b0;
      sweep_check_q <= 1'b0;
    end else begin
      sweep_read_q  <= sweep_issue;
      sweep_age_q   <= sweep_read_q;
      sweep_check_q <= sweep_age_q;
      if (sweep_issue || sweep_skip) begin
        sweep_due <= 1'b0;
      end else if (!sweep_due && !sweep_read_q && !sweep_age_q && !sweep_check_q) begin
        sweep_timer <= sweep_timer + 4'd1;
        if (sweep_timer == 4'(SWEEP_INTERVAL - 1)) begin
          sweep_due <= 1'b1;
        end
      end
      if (sweep_skip || sweep_check_q) begin
        sweep_slot <= sweep_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sweep_issue) begin
      sweep_oldest <= sweep_oldest_now;
    end
  end

  // backlog fifo

  typedef struct packed {
    logic        lane;
    logic [2:0]  slot;
    logic [31:0] ts;
    logic [4:0]  ptr;
  } backlog_entry_t;

  backlog_entry_t [BACKLOG_DEPTH-1:0] backlog;
  backlog_entry_t                     backlog_head;
  backlog_entry_t                     write_entry;
  backlog_entry_t                     head_next;
  logic [2:0]                         backlog_rd;
  logic [2:0]                         backlog_wr;
  logic [3:0]                         backlog_count;
  logic                               backlog_push;
  logic                               backlog_pop;
  logic                               backlog_full;
  logic [5:0]                         head_count;
  logic [4:0]                         head_wptr;

  assign backlog_full = backlog_count == 4'(BACKLOG_DEPTH) && !backlog_pop;
  assign backlog_push = write_valid && !backlog_full;
  assign write_entry  = {write_lane, write_slot, write_word[58:27], write_ptr};

  // head registers
  // The head entry and the count and write pointer of its slot are kept in
  // registers, so the binning decisions start from flops rather than from
  // the fifo read mux and the slot muxes behind it.
  always_comb begin
    if (backlog_push && backlog_count == 4'(backlog_pop)) begin
      head_next = write_entry;
    end else if (backlog_pop) begin
      head_next = backlog[backlog_rd + 3'd1];
    end else begin
      head_next = backlog_head;
    end
  end

  always_ff @(posedge core_clk) begin
    backlog_head <= head_next;
    head_count   <= slot_count_next[head_next.slot];
    head_wptr    <= slot_wptr_next[head_next.slot];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      backlog_rd    <= '0;
      backlog_wr    <= '0;
      backlog_count <= '0;
    end else begin
      if (backlog_push) begin
        backlog_wr <= backlog_wr + 3'd1;
      end
      if (backlog_pop) begin
        backlog_rd <= backlog_rd + 3'd1;
      end
      backlog_count <= backlog_count + 4'(backlog_push) - 4'(backlog_pop);
    end
  end

  for (genvar e = 0; e < BACKLOG_DEPTH; e++) begin : g_backlog
    logic           entry_clk;
    backlog_entry_t entry;

    dfs_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (backlog_push && backlog_wr == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign backlog[e] = entry;
  end

  // binning stream

  typedef enum logic [1:0] {
    BIN_IDLE,
    BIN_LOADS,
    BIN_EVENT
  } bin_state_t;

  bin_state_t       bin_state;
  logic [1:0]       tag_valid;
  logic [1:0][2:0]  tag_slot;
  logic             out_load;
  logic             item_load;
  logic             head_ready;
  logic             tag_match;
  logic             start_reload;
  logic [4:0]       head_newer;
  logic [6:0]       head_older;
  logic [4:0]       load_count;
  logic [4:0]       issue_left;
  logic [4:0]       emit_left;
  logic [4:0]       load_ptr;
  logic [4:0]       load_distance;
  logic             load_pending;
  logic             load_skip;
  logic [4:0]       emit_left_next;
  logic             load_arrive;
  logic             load_emit;
  logic             load_bypass;
  logic [1:0][31:0] load_buffer;
  logic [1:0]       load_buffer_count;
  logic [31:0]      load_data;

  assign out_load     = (!bin_valid || bin_ready) && !hold_binning;
  assign head_ready   = backlog_count != 4'd0;
  assign tag_match    = tag_valid[backlog_head.lane] && tag_slot[backlog_head.lane] == backlog_head.slot;
  assign start_reload = bin_state == BIN_IDLE && out_load && head_ready && !tag_match;

  // entries of the slot written after the head event, and unexpired ones before it
  assign head_newer = head_wptr - backlog_head.ptr - 5'd1;
  assign head_older = 7'(head_count) - 7'(head_newer) - 7'd1;
  assign load_count = head_older[6] ? 5'd0
                    : (head_older > 7'(LOOKBACK_DEPTH)) ? 5'(LOOKBACK_DEPTH)
                    : head_older[4:0];

  // a write to a full slot overwrites its oldest entry, which may be the next
  // load. such a load is skipped, because the entry has left the queue
  assign load_distance = backlog_head.ptr - load_ptr;
  assign load_pending  = bin_state == BIN_LOADS && issue_left != 5'd0;
  assign load_skip     = load_pending && (head_older[6] || 7'(load_distance) > head_older);
  assign load_issue    = load_pending && !load_skip && !write_valid
                      && 2'(load_arrive) + load_buffer_count < 2'd2;
  assign load_data   = sram_rdata[58:27];
  assign load_emit   = bin_state == BIN_LOADS && out_load && (load_buffer_count != 2'd0 || load_arrive);
  assign load_bypass = load_emit && load_buffer_count == 2'd0;
  assign emit_left_next = emit_left - 5'(load_emit) - 5'(load_skip);

  always_comb begin
    case (bin_state)
      BIN_IDLE:  item_load = out_load && head_ready;
      BIN_LOADS: item_load = load_emit;
      default:   item_load = out_load;
    endcase
  end

  assign backlog_pop = out_load && head_ready && (bin_state == BIN_EVENT || (bin_state == BIN_IDLE && tag_match));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bin_state   <= BIN_IDLE;
      bin_valid   <= 1'b0;
      tag_valid   <= '0;
      load_arrive <= 1'b0;
    end else begin
      load_arrive <= load_issue;

      if (item_load) begin
        bin_valid <= 1'b1;
      end else if (bin_ready) begin
        bin_valid <= 1'b0;
      end

      if (start_reload) begin
        tag_valid[backlog_head.lane] <= 1'b1;
        if (tag_slot[!backlog_head.lane] == backlog_head.slot) begin
          tag_valid[!backlog_head.lane] <= 1'b0;
        end
      end

      case (bin_state)
        BIN_IDLE: begin
          if (start_reload) begin
            if (load_count == 5'd0) begin
              bin_state <= BIN_EVENT;
            end else begin
              bin_state <= BIN_LOADS;
            end
          end
        end
        BIN_LOADS: begin
          if (emit_left_next == 5'd0) begin
            bin_state <= BIN_EVENT;
          end
        end
        default: begin
          if (out_load) begin
            bin_state <= BIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_reload) begin
      tag_slot[backlog_head.lane] <= backlog_head.slot;
      issue_left <= load_count;
      emit_left  <= load_count;
      load_ptr   <= backlog_head.ptr - load_count;
    end else begin
      if (load_issue || load_skip) begin
        issue_left <= issue_left - 5'd1;
        load_ptr   <= load_ptr + 5'd1;
      end
      emit_left <= emit_left_next;
    end
  end

  // load read buffer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_buffer_count <= '0;
    end else begin
      load_buffer_count <= load_buffer_count + 2'(load_arrive && !load_bypass) - 2'(load_emit && !load_bypass);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_emit && !load_bypass) begin
      load_buffer[0] <= load_buffer[1];
    end
    if (load_arrive && !load_bypass) begin
      if (load_buffer_count == 2'd0 || (load_emit && load_buffer_count == 2'd1)) begin
        load_buffer[0] <= load_data;
      end else begin
        load_buffer[1] <= load_data;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (item_load) begin
      bin_lane <= backlog_head.lane;
      bin_slot <= backlog_head.slot;
      if (bin_state == BIN_LOADS) begin
        bin_kind <= KIND_LOAD;
        bin_ts   <= (load_buffer_count != 2'd0) ? load_buffer[0] : load_data;
      end else if (bin_state == BIN_IDLE && !tag_match) begin
        bin_kind <= KIND_CLEAR;
        bin_ts   <= backlog_head.ts;
      end else begin
        bin_kind <= KIND_EVENT;
        bin_ts   <= backlog_head.ts;
      end
    end
  end

  assign bin_backlog = head_ready || (bin_valid && bin_kind == KIND_EVENT);

  // accept interval
  // intervals that contain a readout hold or a clear or load item are not
  // measured, so the figure shows the event rate of binning alone

  logic [15:0] accept_interval;
  logic        accept_armed;
  logic        event_taken;

  assign event_taken = bin_valid && bin_ready && bin_kind == KIND_EVENT;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accept_interval <= '0;
      accept_armed    <= 1'b0;
      perf_accept     <= '0;
    end else begin
      if (event_taken) begin
        accept_interval <= 16'd1;
        accept_armed    <= head_ready;
      end else begin
        if (accept_interval != 16'hFFFF) begin
          accept_interval <= accept_interval + 16'd1;
        end
        if (hold_binning || (bin_valid && bin_ready)) begin
          accept_armed <= 1'b0;
        end
      end

      if (perf_clear) begin
        perf_accept <= '0;
      end else if (event_taken && accept_armed && accept_interval > perf_accept) begin
        perf_accept <= accept_interval;
      end
    end
  end

  // queue sram

  assign sram_ce = write_valid || load_issue || sweep_issue;

  always_comb begin
    if (write_valid) begin
      sram_addr = {write_slot, write_ptr};
    end else if (load_issue) begin
      sram_addr = {backlog_head.slot, load_ptr};
    end else begin
      sram_addr = {sweep_slot, sweep_oldest_now};
    end
  end

  dfs_sram_256x64 u_sram (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (write_valid),
    .addr  (sram_addr),
    .wdata (write_word),
    .rdata (sram_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (sweep_read_q) begin
      sweep_ts <= sram_rdata[58:27];
    end
    if (sweep_age_q) begin
      sweep_age <= ts_now - sweep_ts;
    end
  end

  // report buffer

  logic [REPORT_DEPTH-1:0][63:0] report;
  logic [63:0] report_head;
  logic [1:0] report_rd;
  logic [1:0] report_wr;
  logic [2:0] report_count;
  logic [1:0] report_beat;
  logic       report_push;
  logic       report_pop;
  logic       report_full;

  assign report_pop  = evt_valid && evt_ready && report_beat == 2'd3;
  assign report_full = report_count == 3'(REPORT_DEPTH) && !report_pop;
  assign report_push = write_valid && !report_full;
  assign evt_valid   = report_count != 3'd0;
  assign report_head = report[report_rd];
  assign evt_data    = report_head[16*report_beat +: 16];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      report_rd    <= '0;
      report_wr    <= '0;
      report_count <= '0;
      report_beat  <= '0;
    end else begin
      if (report_push) begin
        report_wr <= report_wr + 2'd1;
      end
      if (evt_valid && evt_ready) begin
        report_beat <= report_beat + 2'd1;
      end
      if (report_pop) begin
        report_rd <= report_rd + 2'd1;
      end
      report_count <= report_count + 3'(report_push) - 3'(report_pop);
    end
  end

  for (genvar e = 0; e < REPORT_DEPTH; e++) begin : g_report
    logic        entry_clk;
    logic [63:0] entry;

    dfs_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (report_push && report_wr == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_word;
    end

    assign report[e] = entry;
  end

  // loss pulses

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_drop <= 1'b0;
      bin_lost <= 1'b0;
    end else begin
      evt_drop <= write_valid && report_full;
      bin_lost <= write_valid && backlog_full;
    end
  end

endmodule
