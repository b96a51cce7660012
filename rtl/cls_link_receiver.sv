module cls_link_receiver (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             start,
  input  logic [2:0]       slot_lane0,
  input  logic [2:0]       slot_lane1,
  input  logic             clear,
  output logic             busy,
  output logic [1:0][3:0]  lane_match,

  input  logic             req_ready,
  output logic             req_valid,
  output logic [2:0]       req_slot,
  output logic             req_clear,
  input  logic             rsp_valid,
  input  logic [63:0]      rsp_data,
  input  logic             rsp_last,

  input  logic [15:0]      harm_min,
  input  logic [3:0][7:0]  tmpl_pri_lo,
  input  logic [3:0][7:0]  tmpl_pri_hi,
  input  logic [3:0]       tmpl_need_harmonic,
  input  logic [3:0][15:0] tmpl_min
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RECEIVE
  } state_t;

  state_t      state_q;
  logic        lane_q;
  logic [2:0]  slot_lane0_q;
  logic [2:0]  slot_lane1_q;
  logic        clear_q;
  logic        result_valid_q;
  logic [3:0]  result_match_q;

  // request sequencing
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q    <= IDLE;
      lane_q     <= 1'b0;
      lane_match <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= REQUEST;
            lane_q  <= 1'b0;
          end
        end
        REQUEST: begin
          if (req_ready) begin
            state_q <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (result_valid_q) begin
            lane_match[lane_q] <= result_match_q;
            if (lane_q) begin
              state_q <= IDLE;
            end else begin
              state_q <= REQUEST;
              lane_q  <= 1'b1;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state_q == IDLE && start) begin
      slot_lane0_q <= slot_lane0;
      slot_lane1_q <= slot_lane1;
      clear_q      <= clear;
    end
  end

  assign busy      = (state_q != IDLE);
  assign req_valid = (state_q == REQUEST) && req_ready;
  assign req_slot  = lane_q ? slot_lane1_q : slot_lane0_q;
  assign req_clear = clear_q;

  // beat count
  logic [5:0] beat_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_q <= '0;
    end else if (rsp_valid) begin
      if (rsp_last) begin
        beat_q <= '0;
      end else begin
        beat_q <= beat_q + 6'd1;
      end
    end
  end

  // pairwise max
  logic [3:0][15:0] bin_count;
  logic             pair_low_upper;
  logic             pair_high_upper;

  assign bin_count       = rsp_data;
  assign pair_low_upper  = bin_count[1] > bin_count[0];
  assign pair_high_upper = bin_count[3] > bin_count[2];

  logic        pair_valid_q;
  logic        pair_last_q;
  logic [5:0]  pair_beat_q;
  logic [15:0] pair_low_count_q;
  logic        pair_low_upper_q;
  logic [15:0] pair_high_count_q;
  logic        pair_high_upper_q;
  logic [1:0]  pair_harmonic_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_valid_q <= 1'b0;
      pair_last_q  <= 1'b0;
    end else begin
      pair_valid_q <= rsp_valid;
      pair_last_q  <= rsp_valid && rsp_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rsp_valid) begin
      pair_beat_q       <= beat_q;
      pair_low_count_q  <= pair_low_upper ? bin_count[1] : bin_count[0];
      pair_low_upper_q  <= pair_low_upper;
      pair_high_count_q <= pair_high_upper ? bin_count[3] : bin_count[2];
      pair_high_upper_q <= pair_high_upper;
      pair_harmonic_q   <= {bin_count[2] >= harm_min, bin_count[0] >= harm_min};
    end
  end

  // max of the beat
  logic pair_high_wins;

  assign pair_high_wins = pair_high_count_q > pair_low_count_q;

  logic        beat_valid_q;
  logic        beat_last_q;
  logic [5:0]  beat_index_q;
  logic [15:0] beat_count_q;
  logic [1:0]  beat_offset_q;
  logic [1:0]  beat_harmonic_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid_q <= 1'b0;
      beat_last_q  <= 1'b0;
    end else begin
      beat_valid_q <= pair_valid_q;
      beat_last_q  <= pair_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pair_valid_q) begin
      beat_index_q    <= pair_beat_q;
      beat_count_q    <= pair_high_wins ? pair_high_count_q : pair_low_count_q;
      beat_offset_q   <= pair_high_wins ? {1'b1, pair_high_upper_q} : {1'b0, pair_low_upper_q};
      beat_harmonic_q <= pair_harmonic_q;
    end
  end

  // running peak
  // bin 2k of a new peak k lies in this beat or a later one, so only that bin
  // is watched and no bitmap of the histogram is kept. for k of 128 or more
  // the bit has no meaning and the template compare ignores it
  logic [15:0] peak_count_q;
  logic [7:0]  peak_bin_q;
  logic        peak_harmonic_q;
  logic        peak_done_q;
  logic        peak_take;
  logic [7:0]  peak_bin_next;
  logic        harmonic_here;

  assign peak_take     = (beat_index_q == 6'd0) || (beat_count_q > peak_count_q);
  assign peak_bin_next = peak_take ? {beat_index_q, beat_offset_q} : peak_bin_q;
  assign harmonic_here = (peak_bin_next[6:1] == beat_index_q);

  always_ff @(posedge core_clk) begin
    if (beat_valid_q) begin
      if (peak_take) begin
        peak_count_q <= beat_count_q;
        peak_bin_q   <= peak_bin_next;
      end
      if (harmonic_here) begin
        peak_harmonic_q <= peak_bin_next[0] ? beat_harmonic_q[1] : beat_harmonic_q[0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      peak_done_q <= 1'b0;
    end else begin
      peak_done_q <= beat_valid_q && beat_last_q;
    end
  end

  // template match
  logic [3:0] template_match;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      template_match[t] = (peak_bin_q >= tmpl_pri_lo[t])
                       && (peak_bin_q <= tmpl_pri_hi[t])
                       && (peak_count_q >= tmpl_min[t])
                       && (!tmpl_need_harmonic[t] || (!peak_bin_q[7] && peak_harmonic_q));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= peak_done_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (peak_done_q) begin
      result_match_q <= template_match;
    end
  end

endmodule
