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

  function automatic logic [5:0] power_code(input logic [23:0] value);
    logic [5:0] code;
    code = 6'd0;
    for (int b = 1; b < 24; b++) begin
      if (value[b]) begin
        code = {5'(b), value[b - 1]};
      end
    end
    return code;
  endfunction

  // saturate when a bit above the five kept ones differs from the sign
  function automatic logic shift_overflow(input logic [23:0] value, input logic [4:0] amount);
    logic overflow;
    overflow = 1'b0;
    for (int b = 4; b < 23; b++) begin
      if (5'(b - 4) >= amount && value[b] != value[23]) begin
        overflow = 1'b1;
      end
    end
    return overflow;
  endfunction

  // signed radix-4 booth product plus a signed addend. each row has its sign
  // bit inverted, so the start value holds -2^13 for every row at its weight
  // and -2^11 for the addend.
  function automatic logic [23:0] booth_product(input logic [11:0] multiplicand,
                                                input logic [11:0] multiplier,
                                                input logic [11:0] addend);
    logic [12:0] recoded;
    logic [2:0]  digit;
    logic [13:0] magnitude;
    logic [13:0] row;
    logic [23:0] total;
    recoded = {multiplier, 1'b0};
    total   = 24'({~addend[11], addend[10:0]}) - 24'd2048 - 24'(32'd1365 << 13);
    for (int r = 0; r < 6; r++) begin
      digit     = recoded[2 * r +: 3];
      magnitude = (digit[1] ^ digit[0]) ? {{2{multiplicand[11]}}, multiplicand}
                : (digit == 3'b100 || digit == 3'b011) ? {multiplicand[11], multiplicand, 1'b0}
                : 14'd0;
      row       = magnitude ^ {14{digit[2]}};
      total     = total + (24'({~row[13], row[12:0]}) << (2 * r)) + (24'(digit[2]) << (2 * r));
    end
    return total;
  endfunction

  // sample registers

  logic               valid_b;
  logic               blank_b;
  logic               retune_b;
  logic               done_b;
  logic [31:0]        ts_b;
  logic [2:0]         next_slot_b;
  logic               last_clk;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;
  logic               prev_clk;
  logic signed [11:0] prev_i;
  logic signed [11:0] prev_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_b  <= 1'b0;
      retune_b <= 1'b0;
      done_b   <= 1'b0;
    end else begin
      valid_b  <= sample_valid;
      retune_b <= retune_start;
      done_b   <= retune_done;
    end
  end

  always_ff @(posedge core_clk) begin
    blank_b     <= sample_blank;
    ts_b        <= sample_ts;
    next_slot_b <= next_slot;
  end

  dfs_clock_gate u_last_gate (
    .clk       (core_clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_i <= sample_i;
    last_q <= sample_q;
  end

  dfs_clock_gate u_prev_gate (
    .clk       (core_clk),
    .enable    (valid_b || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    if (!core_rst_n) begin
      prev_i <= '0;
      prev_q <= '0;
    end else begin
      prev_i <= last_i;
      prev_q <= last_q;
    end
  end

  // shared multipliers

  // the multipliers form i*i and q*q in the cycle of a sample and q*i' and
  // i*~q' + i = -i*q' in the next cycle. this relies on samples of a lane
  // being at least four cycles apart.
  logic signed [11:0] first_left;
  logic signed [11:0] first_right;
  logic signed [11:0] second_left;
  logic signed [11:0] second_right;
  logic signed [11:0] correction;
  logic signed [23:0] first_product;
  logic signed [23:0] second_product;

  assign first_left   = valid_b ? last_q : sample_i;
  assign first_right  = valid_b ? prev_i : sample_i;
  assign second_left  = valid_b ? last_i : sample_q;
  assign second_right = valid_b ? ~prev_q : sample_q;
  assign correction   = valid_b ? last_i : 12'sd0;

  always_ff @(posedge core_clk) begin
    first_product  <= booth_product(first_left, first_right, 12'd0);
    second_product <= booth_product(second_left, second_right, correction);
  end

  // power one cycle after the sample, cross product one cycle later
  logic [23:0] product_sum;

  assign product_sum = first_product + second_product;

  // power, edges and state

  logic [23:0]        floor_live;
  logic [23:0]        threshold;
  logic [23:0]        power;
  logic               above_lead;
  logic               below_trail;
  logic signed [24:0] floor_diff_c;
  logic [4:0]         exponent_c;
  logic               mantissa_c;

  assign power       = product_sum;
  assign above_lead  = power > threshold;
  assign below_trail = power < threshold;

  always_ff @(posedge core_clk) begin
    floor_diff_c <= {1'b0, power} - {1'b0, floor_live};
  end

  always_ff @(posedge core_clk) begin
    {exponent_c, mantissa_c} <= power_code(power);
  end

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

  // thresholds

  // a sample is compared with one threshold only, the lead threshold while
  // idle and the trail threshold while open or in wait-low
  logic [23:0] floor_base;
  logic [3:0]  threshold_shift;

  assign floor_base      = (floor_live < floor_min) ? floor_min : floor_live;
  assign threshold_shift = (pulse_open || wait_low) ? trail_shift : lead_shift;

  always_ff @(posedge core_clk) begin
    threshold <= shift_saturate(floor_base, threshold_shift);
  end

  always_ff @(posedge core_clk) begin
    if (open_now) begin
      width <= 12'd1;
    end else if (join_now) begin
      width <= width_next;
    end
  end

  logic start_clk;

  dfs_clock_gate u_start_gate (
    .clk       (core_clk),
    .enable    (open_now),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    first_ts   <= ts_b;
    pulse_slot <= cur_slot;
  end

  assign agc_hold = pulse_open;

  // stage c flags

  logic signed [23:0] cross_c;
  logic               update_c;
  logic               open_c;
  logic               join_c;
  logic               close_c;
  logic               cut_c;

  assign cross_c = product_sum;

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
    cut_c <= close_cut;
  end

  // floor

  logic [23:0]      floor_step;
  logic [23:0]      floor_next;
  logic [23:0]      floor_restore;
  logic [7:0][23:0] floor_saved;
  logic [7:0]       floor_saved_valid;

  assign floor_step    = 24'($signed({1'b0, floor_live}) + (floor_diff_c >>> floor_shift));
  assign floor_next    = update_c ? floor_step : floor_live;
  assign floor_restore = floor_rd[next_slot_b];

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

  // peak and frequency

  // the peak is held as the {e, m} code of the event word. the code does not
  // decrease with the power, so the largest code is the code of the peak.
  logic [5:0] peak;

  always_ff @(posedge core_clk) begin
    if (open_c || (join_c && {exponent_c, mantissa_c} > peak)) begin
      peak <= {exponent_c, mantissa_c};
    end
  end

  logic [4:0]         cross_shift;
  logic               cross_overflow;
  logic signed [4:0]  frequency;
  logic signed [4:0]  frequency_first;
  logic signed [4:0]  frequency_last;

  assign cross_shift  = (exponent_c > 5'd3) ? exponent_c - 5'd3 : 5'd0;

  assign cross_overflow = shift_overflow(cross_c, cross_shift);

  assign frequency = !cross_overflow ? 5'({cross_c[23], cross_c} >> cross_shift)
                   : cross_c[23] ? -5'sd16
                   : 5'sd15;

  always_ff @(posedge core_clk) begin
    if (open_c) begin
      frequency_first <= frequency;
    end
    if (open_c || join_c) begin
      frequency_last <= frequency;
    end
  end

  // event word

  logic       close_d;
  logic       cut_d;
  logic       event_clk;
  logic signed [5:0] chirp_wide;
  logic signed [4:0] chirp;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      close_d   <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      close_d   <= close_c;
      evt_valid <= close_d;
    end
  end

  always_ff @(posedge core_clk) begin
    cut_d <= cut_c;
  end

  assign chirp_wide = 6'(frequency_last) - 6'(frequency_first);
  assign chirp      = (chirp_wide > 6'sd15) ? 5'sd15
                    : (chirp_wide < -6'sd16) ? -5'sd16
                    : chirp_wide[4:0];

  dfs_clock_gate u_event_gate (
    .clk       (core_clk),
    .enable    (close_d),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    evt_word <= {5'd0, first_ts, width, peak, chirp, cut_d, pulse_slot};
  end

endmodule
