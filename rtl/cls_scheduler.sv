module cls_scheduler (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              init_done,

  input  logic              sched_enable,
  input  logic [7:0]        num_pos,
  input  logic [31:0]       dwell_cycles,
  input  logic [15:0]       serve,
  input  logic [31:0][7:0]  share,

  input  logic              manual_retune,
  input  logic              manual_read,
  input  logic [6:0]        manual_position,

  input  logic              plan_req,
  input  logic              plan_write,
  input  logic [6:0]        plan_index,
  input  logic [63:0]       plan_wdata,
  output logic              plan_ack,
  output logic [63:0]       plan_rdata,

  output logic              retune_valid,
  output logic [6:0]        retune_position,
  input  logic              retune_done,
  output logic [7:0][2:0]   lane_slot,
  output logic [7:0][4:0]   lane_channel,

  output logic              readout_start,
  input  logic              readout_busy,
  output logic              match_start,
  input  logic              match_busy,

  output logic              busy,
  output logic              dwell_active,
  output logic [6:0]        cur_position,
  output logic [15:0]       dwell_count,
  output logic [31:0][15:0] deficit
);

  typedef enum logic [3:0] {
    IDLE,
    CHOOSE,
    LOAD,
    CAPTURE,
    UPDATE,
    ISSUE,
    RETUNE_WAIT,
    DWELL_WAIT,
    READOUT,
    READOUT_WAIT,
    MATCH,
    MATCH_WAIT,
    COUNT
  } state_t;

  state_t      state_q;
  logic        manual_q;
  logic [6:0]  target_position_q;
  logic [31:0] dwell_left_q;
  logic [3:0]  dwell_zero;
  logic [3:0]  dwell_borrow;
  logic [31:0] dwell_next;
  logic        choose_done_q;
  logic [6:0]  best_position_q;
  logic        update_done;

  // dwell sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q           <= IDLE;
      manual_q          <= 1'b0;
      target_position_q <= '0;
      cur_position      <= '0;
      dwell_count       <= '0;
      dwell_left_q      <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (init_done && sched_enable) begin
            state_q <= CHOOSE;
          end else if (init_done && manual_retune) begin
            state_q           <= LOAD;
            manual_q          <= 1'b1;
            target_position_q <= manual_position;
          end else if (init_done && manual_read) begin
            state_q <= READOUT;
          end
        end
        CHOOSE: begin
          if (choose_done_q) begin
            state_q           <= LOAD;
            target_position_q <= best_position_q;
          end
        end
        LOAD: begin
          state_q <= CAPTURE;
        end
        CAPTURE: begin
          if (manual_q) begin
            state_q <= ISSUE;
          end else begin
            state_q <= UPDATE;
          end
        end
        UPDATE: begin
          if (update_done) begin
            state_q <= ISSUE;
          end
        end
        ISSUE: begin
          state_q      <= RETUNE_WAIT;
          cur_position <= target_position_q;
        end
        RETUNE_WAIT: begin
          if (retune_done) begin
            dwell_left_q <= dwell_cycles;
            if (manual_q) begin
              state_q  <= IDLE;
              manual_q <= 1'b0;
            end else begin
              state_q <= DWELL_WAIT;
            end
          end
        end
        DWELL_WAIT: begin
          if (&dwell_zero) begin
            state_q <= READOUT;
          end else begin
            dwell_left_q <= dwell_next;
          end
        end
        READOUT: begin
          state_q <= READOUT_WAIT;
        end
        READOUT_WAIT: begin
          if (!readout_busy) begin
            state_q <= MATCH;
          end
        end
        MATCH: begin
          state_q <= MATCH_WAIT;
        end
        MATCH_WAIT: begin
          if (!match_busy) begin
            state_q <= COUNT;
          end
        end
        COUNT: begin
          dwell_count <= dwell_count + 16'd1;
          if (sched_enable) begin
            state_q <= CHOOSE;
          end else begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // dwell countdown
  // the decrement borrows across bytes from zero flags, so no 32-bit borrow
  // chain is built
  assign dwell_borrow[0] = 1'b1;
  assign dwell_borrow[1] = dwell_zero[0];
  assign dwell_borrow[2] = &dwell_zero[1:0];
  assign dwell_borrow[3] = &dwell_zero[2:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dwell_zero[k] = (dwell_left_q[8*k +: 8] == 8'd0);
    end
    for (int k = 0; k < 4; k++) begin
      if (dwell_borrow[k]) begin
        dwell_next[8*k +: 8] = dwell_left_q[8*k +: 8] - 8'd1;
      end else begin
        dwell_next[8*k +: 8] = dwell_left_q[8*k +: 8];
      end
    end
  end

  assign busy          = (state_q != IDLE);
  assign dwell_active  = (state_q == RETUNE_WAIT) || (state_q == DWELL_WAIT);
  assign retune_valid  = (state_q == ISSUE);
  assign readout_start = (state_q == READOUT);
  assign match_start   = (state_q == MATCH);

  // plan sram port
  logic        scan_issue_q;
  logic [6:0]  scan_position_q;
  logic [6:0]  scan_last_q;
  logic        plan_grant;
  logic        plan_pending_q;
  logic        plan_ce;
  logic        plan_we;
  logic [6:0]  plan_addr;
  logic [63:0] plan_sram_rdata;

  assign plan_grant = plan_req && !plan_pending_q && (state_q != CHOOSE) && (state_q != LOAD);

  always_comb begin
    plan_ce   = 1'b0;
    plan_we   = 1'b0;
    plan_addr = plan_index;
    if (state_q == CHOOSE && scan_issue_q) begin
      plan_ce   = 1'b1;
      plan_addr = scan_position_q;
    end else if (state_q == LOAD) begin
      plan_ce   = 1'b1;
      plan_addr = target_position_q;
    end else if (plan_grant) begin
      plan_ce = 1'b1;
      plan_we = plan_write;
    end
  end

  dfs_sram_128x64 u_plan_sram (
    .clk   (core_clk),
    .ce    (plan_ce),
    .we    (plan_we),
    .addr  (plan_addr),
    .wdata (plan_wdata),
    .rdata (plan_sram_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      plan_pending_q <= 1'b0;
    end else begin
      plan_pending_q <= plan_grant;
    end
  end

  assign plan_ack   = plan_pending_q;
  assign plan_rdata = plan_sram_rdata;

  // current plan entry
  logic        entry_clk;
  logic [63:0] entry_q;

  dfs_clock_gate u_entry_gate (
    .clk       (core_clk),
    .enable    ((state_q == CAPTURE) || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!core_rst_n) begin
      entry_q <= '0;
    end else begin
      entry_q <= plan_sram_rdata;
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      lane_slot[n]    = entry_q[8*n +: 3];
      lane_channel[n] = entry_q[8*n+3 +: 5];
    end
  end

  assign retune_position = target_position_q;

  // position scan
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scan_issue_q    <= 1'b0;
      scan_position_q <= '0;
      scan_last_q     <= '0;
    end else if (state_q != CHOOSE) begin
      scan_issue_q    <= 1'b1;
      scan_position_q <= '0;
      if (num_pos == 8'd0) begin
        scan_last_q <= 7'd0;
      end else if (num_pos > 8'd128) begin
        scan_last_q <= 7'd127;
      end else begin
        scan_last_q <= 7'(num_pos - 8'd1);
      end
    end else if (scan_issue_q) begin
      scan_position_q <= scan_position_q + 7'd1;
      if (scan_position_q == scan_last_q) begin
        scan_issue_q <= 1'b0;
      end
    end
  end

  // score pipeline tags
  localparam int STAGES = 7;

  logic [STAGES-1:0]      tag_valid_q;
  logic [STAGES-1:0]      tag_last_q;
  logic [STAGES-1:0][6:0] tag_position_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_valid_q <= '0;
      tag_last_q  <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[STAGES-2:0], (state_q == CHOOSE) && scan_issue_q};
      tag_last_q  <= {tag_last_q[STAGES-2:0], scan_position_q == scan_last_q};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_position_q <= {tag_position_q[STAGES-2:0], scan_position_q};
  end

  // deficit lookup
  // each lookup is split into two 16-way selects and a final 2-way select
  // to keep the 32-way mux out of one cycle. the deficit update borrows the
  // lane 0 lookup
  logic [7:0][4:0]       lookup_channel_q;
  logic [4:0]            walk_channel_q;
  logic [7:0][15:0]      low_term_q;
  logic [7:0][15:0]      high_term_q;
  logic [7:0]            upper_half_q;
  logic [7:0][15:0]      term_q;

  always_ff @(posedge core_clk) begin
    if (tag_valid_q[0]) begin
      for (int n = 0; n < 8; n++) begin
        lookup_channel_q[n] <= plan_sram_rdata[8*n+3 +: 5];
      end
    end else if (state_q == UPDATE) begin
      lookup_channel_q[0] <= walk_channel_q;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_lookup
    always_ff @(posedge core_clk) begin
      low_term_q[n]   <= deficit[{1'b0, lookup_channel_q[n][3:0]}];
      high_term_q[n]  <= deficit[{1'b1, lookup_channel_q[n][3:0]}];
      upper_half_q[n] <= lookup_channel_q[n][4];
      term_q[n]       <= upper_half_q[n] ? high_term_q[n] : low_term_q[n];
    end
  end

  // score sum
  logic [3:0][16:0] pair_sum_q;
  logic [1:0][17:0] quad_sum_q;
  logic [18:0]      score_q;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_sum_q[i] <= {1'b0, term_q[2*i]} + {1'b0, term_q[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad_sum_q[i] <= {1'b0, pair_sum_q[2*i]} + {1'b0, pair_sum_q[2*i+1]};
    end
    score_q <= {1'b0, quad_sum_q[0]} + {1'b0, quad_sum_q[1]};
  end

  // best position
  logic [18:0] best_score_q;

  always_ff @(posedge core_clk) begin
    if (tag_valid_q[STAGES-1]) begin
      if (tag_position_q[STAGES-1] == 7'd0 || score_q > best_score_q) begin
        best_score_q    <= score_q;
        best_position_q <= tag_position_q[STAGES-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      choose_done_q <= 1'b0;
    end else begin
      choose_done_q <= tag_valid_q[STAGES-1] && tag_last_q[STAGES-1];
    end
  end

  // deficit update
  // steps 0 to 31 add SHARE to each channel and steps 32 to 39 take SERVE off
  // the channel of each lane. a step takes five cycles through the lane 0
  // lookup and writes back before the next one reads, so a channel on two
  // lanes sees its own earlier subtraction
  logic [5:0]  walk_step_q;
  logic [5:0]  walk_next_step;
  logic [2:0]  walk_phase_q;
  logic [7:0]  walk_share_q;
  logic [16:0] walk_sum;
  logic [15:0] walk_value;
  logic [15:0] walk_value_q;
  logic        walk_write;

  assign walk_next_step = walk_step_q + 6'd1;
  assign walk_write     = (state_q == UPDATE) && (walk_phase_q == 3'd4);
  assign update_done    = walk_write && (walk_step_q == 6'd39);
  assign walk_sum       = {1'b0, term_q[0]} + {9'd0, walk_share_q};

  always_comb begin
    if (!walk_step_q[5]) begin
      walk_value = walk_sum[16] ? 16'hFFFF : walk_sum[15:0];
    end else if (term_q[0] > serve) begin
      walk_value = term_q[0] - serve;
    end else begin
      walk_value = 16'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_step_q    <= '0;
      walk_phase_q   <= '0;
      walk_channel_q <= '0;
    end else if (state_q != UPDATE) begin
      walk_step_q    <= '0;
      walk_phase_q   <= '0;
      walk_channel_q <= '0;
    end else begin
      walk_phase_q <= walk_write ? 3'd0 : walk_phase_q + 3'd1;
      if (walk_write) begin
        walk_step_q    <= walk_next_step;
        walk_channel_q <= walk_next_step[5] ? lane_channel[walk_next_step[2:0]] : walk_next_step[4:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    walk_share_q <= share[walk_channel_q];
    walk_value_q <= walk_value;
  end

  logic deficit_clk;

  dfs_clock_gate u_deficit_gate (
    .clk       (core_clk),
    .enable    (walk_write || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (deficit_clk)
  );

  always_ff @(posedge deficit_clk) begin
    if (!core_rst_n) begin
      deficit <= '0;
    end else begin
      deficit[walk_channel_q] <= walk_value_q;
    end
  end

endmodule
