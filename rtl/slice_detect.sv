module slice_detect #(
  parameter logic [2:0] RESET_SLOT = 3'd0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             sample_valid,
  input  logic [11:0]      sample_i,
  input  logic [11:0]      sample_q,
  input  logic             sample_blank,
  input  logic [31:0]      sample_ts,
  input  logic             retune_start,
  input  logic             retune_done,
  input  logic [2:0]       next_slot,

  input  logic [3:0]       trail_shift,
  input  logic [3:0]       lead_shift,
  input  logic [3:0]       floor_shift,
  input  logic [23:0]      floor_min,
  input  logic [11:0]      max_width,
  input  logic [11:0]      settle,
  input  logic [23:0]      floor_init,
  input  logic             init_done,

  output logic             evt_valid,
  output logic [63:0]      evt_word,
  output logic             agc_hold,
  output logic [7:0][23:0] floor_rd,
  output logic [2:0]       cur_slot
);

  typedef enum logic [1:0] {
    MODE_LIVE,
    MODE_WAIT_DONE,
    MODE_SETTLING
  } mode_t;

  function automatic logic [23:0] shift_saturate(input logic [23:0] value, input logic [3:0] amount);
    logic [38:0] wide;
    wide = {15'd0, value} << amount;
    return (|wide[38:24]) ? 24'hFFFFFF : wide[23:0];
  endfunction

  function automatic logic [4:0] leading_one(input logic [23:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int b = 1; b < 24; b++) begin
      if (value[b]) begin
        position = 5'(b);
      end
    end
    return position;
  endfunction

  // products

  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic signed [11:0] prev_i;
  logic signed [11:0] prev_q;
  logic signed [23:0] square_i;
  logic signed [23:0] square_q;
  logic signed [23:0] cross_qi;
  logic signed [23:0] cross_iq;
  logic               valid_b;
  logic               blank_b;
  logic               retune_b;
  logic               done_b;
  logic [31:0]        ts_b;
  logic [2:0]         next_slot_b;

  assign in_i = sample_i;
  assign in_q = sample_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prev_i   <= '0;
      prev_q   <= '0;
      valid_b  <= 1'b0;
      retune_b <= 1'b0;
      done_b   <= 1'b0;
    end else begin
      valid_b  <= sample_valid;
      retune_b <= retune_start;
      done_b   <= retune_done;
      if (sample_valid) begin
        prev_i <= in_i;
        prev_q <= in_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    square_i    <= in_i * in_i;
    square_q    <= in_q * in_q;
    cross_qi    <= in_q * prev_i;
    cross_iq    <= in_i * prev_q;
    blank_b     <= sample_blank;
    ts_b        <= sample_ts;
    next_slot_b <= next_slot;
  end

  // power, edges and state

  logic [23:0]        power_b;
  logic signed [24:0] cross_b;
  logic signed [24:0] floor_diff_b;
  logic [23:0]        floor_live;
  logic [23:0]        lead_threshold;
  logic [23:0]        trail_threshold;
  logic               above_lead;
  logic               below_trail;

  assign power_b      = 24'(square_i) + 24'(square_q);
  assign cross_b      = 25'(cross_qi) - 25'(cross_iq);
  assign floor_diff_b = {1'b0, power_b} - {1'b0, floor_live};
  assign above_lead   = power_b > lead_threshold;
  assign below_trail  = power_b < trail_threshold;

  mode_t       mode;
  logic [11:0] settle_left;
  logic        pulse_open;
  logic        wait_low;
  logic [11:0] width;
  logic [11:0] width_next;
  logic [31:0] first_ts;
  logic [2:0]  pulse_slot;
  logic        live_sample;
  logic        blanked_sample;
  logic        open_now;
  logic        join_now;
  logic        close_trail;
  logic        close_cut;
  logic        force_end;
  logic        floor_update;

  assign live_sample    = valid_b && !blank_b && !retune_b && init_done && mode == MODE_LIVE;
  assign blanked_sample = valid_b && blank_b && !retune_b && init_done && mode == MODE_LIVE;
  assign open_now       = live_sample && !pulse_open && !wait_low && above_lead;
  assign join_now       = live_sample && pulse_open && !below_trail;
  assign close_trail    = live_sample && pulse_open && below_trail;
  assign close_cut      = pulse_open && (retune_b || blanked_sample);
  assign width_next     = width + 12'd1;
  assign force_end      = join_now && width_next >= max_width;
  assign floor_update   = live_sample && (wait_low || (pulse_open ? below_trail : !above_lead));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mode        <= MODE_LIVE;
      settle_left <= '0;
      pulse_open  <= 1'b0;
      wait_low    <= 1'b0;
      cur_slot    <= RESET_SLOT;
    end else begin
      if (retune_b) begin
        mode     <= MODE_WAIT_DONE;
        cur_slot <= next_slot_b;
      end else if (mode == MODE_WAIT_DONE && done_b) begin
        settle_left <= settle;
        if (settle == 12'd0) begin
          mode <= MODE_LIVE;
        end else begin
          mode <= MODE_SETTLING;
        end
      end else if (mode == MODE_SETTLING && valid_b) begin
        settle_left <= settle_left - 12'd1;
        if (settle_left == 12'd1) begin
          mode <= MODE_LIVE;
        end
      end

      if (open_now) begin
        pulse_open <= 1'b1;
      end else if (close_trail || close_cut || force_end) begin
        pulse_open <= 1'b0;
      end

      if (force_end) begin
        wait_low <= 1'b1;
      end else if (retune_b || (live_sample && below_trail)) begin
        wait_low <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (open_now) begin
      width      <= 12'd1;
      first_ts   <= ts_b;
      pulse_slot <= cur_slot;
    end else if (join_now) begin
      width <= width_next;
    end
  end

  assign agc_hold = pulse_open;

  // floor, peak and leading one

  logic [23:0]        power_c;
  logic signed [24:0] cross_c;
  logic signed [24:0] floor_diff_c;
  logic               update_c;
  logic               open_c;
  logic               join_c;
  logic               close_c;
  logic               cut_c;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      update_c <= 1'b0;
      open_c   <= 1'b0;
      join_c   <= 1'b0;
      close_c  <= 1'b0;
    end else begin
      update_c <= floor_update;
      open_c   <= open_now;
      join_c   <= join_now;
      close_c  <= close_trail || close_cut;
    end
  end

  always_ff @(posedge core_clk) begin
    power_c      <= power_b;
    cross_c      <= cross_b;
    floor_diff_c <= floor_diff_b;
    cut_c        <= close_cut;
  end

  logic signed [24:0] floor_wide;
  logic [23:0]        floor_step;
  logic [23:0]        floor_next;
  logic [23:0]        floor_restore;
  logic [7:0][23:0]   floor_saved;
  logic [7:0]         floor_saved_valid;

  assign floor_wide    = {1'b0, floor_live};
  assign floor_step    = 24'(floor_wide + (floor_diff_c >>> floor_shift));
  assign floor_next    = update_c ? floor_step : floor_live;
  assign floor_restore = floor_saved_valid[next_slot_b] ? floor_saved[next_slot_b] : floor_init;

  // a retune saves and restores one stage ahead of the floor update of the
  // sample before it, so the saved value is taken from floor_next
  always_ff @(posedge core_clk) begin
    if (!init_done) begin
      floor_live <= floor_init;
    end else if (retune_b && next_slot_b != cur_slot) begin
      floor_live <= floor_restore;
    end else begin
      floor_live <= floor_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      floor_saved_valid <= '0;
    end else if (retune_b) begin
      floor_saved_valid[cur_slot] <= 1'b1;
    end
  end

  // saved floors
  for (genvar s = 0; s < 8; s++) begin : g_saved
    logic        saved_clk;
    logic [23:0] saved_floor;

    dfs_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (retune_b && cur_slot == 3'(s)),
      .scan_en   (scan_en),
      .gated_clk (saved_clk)
    );

    always_ff @(posedge saved_clk) begin
      saved_floor <= floor_next;
    end

    assign floor_saved[s] = saved_floor;

    assign floor_rd[s] = (cur_slot == 3'(s)) ? floor_live
                       : floor_saved_valid[s] ? floor_saved[s]
                       : floor_init;
  end

  logic floor_below_min;

  assign floor_below_min = floor_live < floor_min;

  always_ff @(posedge core_clk) begin
    lead_threshold  <= floor_below_min ? shift_saturate(floor_min, lead_shift) : shift_saturate(floor_live, lead_shift);
    trail_threshold <= floor_below_min ? shift_saturate(floor_min, trail_shift) : shift_saturate(floor_live, trail_shift);
  end

  logic [23:0] peak_power;
  logic [4:0]  exponent_d;
  logic signed [24:0] cross_d;
  logic        open_d;
  logic        join_d;
  logic        close_d;
  logic        cut_d;

  always_ff @(posedge core_clk) begin
    if (open_c || (join_c && power_c > peak_power)) begin
      peak_power <= power_c;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_d  <= 1'b0;
      join_d  <= 1'b0;
      close_d <= 1'b0;
    end else begin
      open_d  <= open_c;
      join_d  <= join_c;
      close_d <= close_c;
    end
  end

  always_ff @(posedge core_clk) begin
    exponent_d <= leading_one(power_c);
    cross_d    <= cross_c;
    cut_d      <= cut_c;
  end

  // frequency estimate

  logic [4:0]         cross_shift;
  logic signed [24:0] cross_scaled;
  logic signed [4:0]  frequency;
  logic signed [4:0]  frequency_first;
  logic signed [4:0]  frequency_last;

  assign cross_shift  = (exponent_d > 5'd3) ? exponent_d - 5'd3 : 5'd0;
  assign cross_scaled = cross_d >>> cross_shift;
  assign frequency    = (cross_scaled > 25'sd15) ? 5'sd15
                      : (cross_scaled < -25'sd16) ? -5'sd16
                      : cross_scaled[4:0];

  always_ff @(posedge core_clk) begin
    if (open_d) begin
      frequency_first <= frequency;
    end
    if (open_d || join_d) begin
      frequency_last <= frequency;
    end
  end

  // event word

  logic signed [5:0] chirp_wide;
  logic signed [4:0] chirp;
  logic [4:0]        peak_exponent;
  logic              peak_mantissa;

  assign chirp_wide    = 6'(frequency_last) - 6'(frequency_first);
  assign chirp         = (chirp_wide > 6'sd15) ? 5'sd15
                       : (chirp_wide < -6'sd16) ? -5'sd16
                       : chirp_wide[4:0];
  assign peak_exponent = leading_one(peak_power);
  assign peak_mantissa = (peak_exponent == 5'd0) ? 1'b0 : peak_power[peak_exponent - 5'd1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= close_d;
    end
  end

  always_ff @(posedge core_clk) begin
    if (close_d) begin
      evt_word <= {5'd0, first_ts, width, peak_exponent, peak_mantissa, chirp, cut_d, pulse_slot};
    end
  end

endmodule
