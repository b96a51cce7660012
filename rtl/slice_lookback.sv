module slice_lookback #(
  parameter int LOOKBACK_DEPTH = 16
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  input  logic                           bin_valid,
  output logic                           bin_ready,
  input  logic [1:0]                     bin_kind,
  input  logic                           bin_lane,
  input  logic [2:0]                     bin_slot,
  input  logic [25:0]                    bin_ts,
  input  logic                           hold_binning,

  input  logic [25:0]                    ts_now,
  input  logic [25:0]                    expire_age,
  input  logic [23:0]                    bin_base,
  input  logic [3:0]                     bin_shift,

  input  logic [1:0]                     dispatch_free,
  output logic                           lb_valid,
  input  logic                           lb_ready,
  output logic [2:0]                     lb_slot,
  output logic [LOOKBACK_DEPTH-1:0][7:0] lb_bin,
  output logic [LOOKBACK_DEPTH-1:0]      lb_hit,
  output logic                           lb_busy,

  input  logic                           perf_clear,
  output logic [15:0]                    perf_bin_lat
);

  localparam int DEPTH = LOOKBACK_DEPTH;

  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_LOAD  = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  logic [DEPTH-1:0][25:0] entry_ts [2];
  logic [DEPTH-1:0]       entry_valid [2];

  logic                   advance;
  logic [1:0]             in_flight;
  logic                   credit;
  logic                   compare_event;
  logic                   take;
  logic                   take_event;
  logic                   push_valid;
  logic [1:0]             lane_push;
  logic [1:0]             lane_clear;

  logic [25:0]            expire_limit;
  logic                   load_expired;
  logic [DEPTH-1:0]       expired;

  logic [DEPTH-1:0][25:0] interval;
  logic [DEPTH-1:0][16:0] interval_high;
  logic [DEPTH-1:0][8:0]  offset_low;
  logic [DEPTH-1:0]       near;
  logic [DEPTH-1:0][25:0] sweep_difference;

  logic                   stage_valid;
  logic [2:0]             stage_slot;
  logic [DEPTH-1:0][16:0] stage_interval_high;
  logic [DEPTH-1:0][8:0]  stage_offset_low;
  logic [DEPTH-1:0]       stage_near;
  logic [7:0]             stage_stamp;

  logic [DEPTH-1:0][17:0] offset_high;
  logic [DEPTH-1:0][25:0] offset;
  logic [14:0]            range_mask;
  logic [DEPTH-1:0][7:0]  scaled;
  logic [DEPTH-1:0]       in_range;

  logic [7:0]             stamp;
  logic [7:0]             lb_stamp;
  logic [7:0]             latency;
  logic [7:0]             latency_max;
  logic [7:0]             latency_floor;

  // flow control
  // An event is taken only while a dispatch buffer is free for it and for
  // every event ahead of it, so it never waits at lb_ and its binning
  // latency is the same for any spread of its intervals.
  assign advance       = !lb_valid || lb_ready;
  assign in_flight     = {1'b0, stage_valid} + {1'b0, lb_valid};
  assign credit        = in_flight < dispatch_free;
  assign bin_ready     = advance && !hold_binning && credit;
  assign take          = bin_valid && bin_ready;
  assign take_event    = take && bin_kind == KIND_EVENT;
  assign compare_event = bin_valid && bin_kind == KIND_EVENT && credit;
  assign lb_busy       = stage_valid || lb_valid;

  assign lane_push[0]  = take && !bin_lane && (bin_kind == KIND_EVENT || bin_kind == KIND_LOAD);
  assign lane_push[1]  = take && bin_lane && (bin_kind == KIND_EVENT || bin_kind == KIND_LOAD);
  assign lane_clear[0] = take && !bin_lane && bin_kind == KIND_CLEAR;
  assign lane_clear[1] = take && bin_lane && bin_kind == KIND_CLEAR;

  // look-back registers
  // Entries keep timestamp bits 25:0 only. The sweep clears a valid entry
  // soon after it expires, and the queue never loads one more than 2^20
  // cycles past expiry, so every compared age stays below 2^25 and the
  // 26-bit differences are exact.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                   lane_clk;
    logic [DEPTH-1:0][25:0] lane_ts;
    logic [DEPTH-1:0]       lane_valid;
    logic                   lane_sweep;

    dfs_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (lane_push[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_ts <= {lane_ts[DEPTH-2:0], bin_ts};
    end

    assign lane_sweep = !compare_event && stamp[0] == 1'(lane);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        lane_valid <= '0;
      else if (lane_clear[lane])
        lane_valid <= '0;
      else if (lane_push[lane])
        lane_valid <= {lane_valid[DEPTH-2:0], push_valid};
      else if (lane_sweep)
        lane_valid <= lane_valid & ~expired;
    end

    assign entry_ts[lane]    = lane_ts;
    assign entry_valid[lane] = lane_valid;
  end

  // expiry
  // An entry has expired once its timestamp is at or below expire_limit.
  // The sweep subtractors compare expire_limit with all entries of one lane,
  // the lanes in turn, and the result is applied in every cycle in which no
  // event can be taken. They are kept apart from the interval subtractors so
  // that the dispatch credit does not select the operands of either set.
  always_ff @(posedge core_clk) begin
    expire_limit <= ts_now - expire_age - 26'd1;
  end

  assign load_expired = signed'(expire_limit - bin_ts) >= 0;
  assign push_valid   = bin_kind == KIND_EVENT || !load_expired;

  // The lane select of the sweep mux is kept once for every entry, because
  // stamp[0] alone drove every entry's mux and missed setup at SS.
  logic [DEPTH-1:0] sweep_lane;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sweep_lane <= '0;
    else
      sweep_lane <= ~sweep_lane;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_sweep
    assign sweep_difference[entry] = expire_limit - entry_ts[sweep_lane[entry]][entry];
    assign expired[entry]          = !sweep_difference[entry][25];
  end

  // subtract
  // The low byte of the offset is formed here, where the low interval bits
  // settle early, to shorten the carry chain of the second stage. A BIN_BASE
  // write that lands between the two stages bins that one event against a
  // mix of the old and new base.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_subtract
    assign interval[entry]      = bin_ts - entry_ts[bin_lane][entry];
    assign interval_high[entry] = interval[entry][24:8];
    assign offset_low[entry]    = {1'b0, interval[entry][7:0]} - {1'b0, bin_base[7:0]};
    assign near[entry]          = entry_valid[bin_lane][entry] && !interval[entry][25];
  end

  // interval registers
  logic stage_clk;

  dfs_clock_gate u_stage_gate (
    .clk       (core_clk),
    .enable    (take_event),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slot          <= bin_slot;
    stage_stamp         <= stamp;
    stage_interval_high <= interval_high;
    stage_offset_low    <= offset_low;
    stage_near          <= near;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      stage_valid <= 1'b0;
    else if (advance)
      stage_valid <= take_event;
  end

  // offset, scale and range
  // An interval below BIN_BASE wraps to the top of the 26-bit offset and
  // fails the range check.
  for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_mask
    assign range_mask[bit_index] = 4'(bit_index) >= bin_shift;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_scale
    assign offset_high[entry] = {1'b0, stage_interval_high[entry]} - {2'b00, bin_base[23:8]} - 18'(stage_offset_low[entry][8]);
    assign offset[entry]      = {offset_high[entry], stage_offset_low[entry][7:0]};
    assign scaled[entry]      = 8'(offset[entry][22:0] >> bin_shift);
    assign in_range[entry]    = stage_near[entry] && offset[entry][25:23] == 3'd0 && (offset[entry][22:8] & range_mask) == 15'd0;
  end

  // bin registers
  logic lb_clk;
  logic lb_load;

  assign lb_load = advance && stage_valid;

  dfs_clock_gate u_lb_gate (
    .clk       (core_clk),
    .enable    (lb_load),
    .scan_en   (scan_en),
    .gated_clk (lb_clk)
  );

  always_ff @(posedge lb_clk) begin
    lb_slot  <= stage_slot;
    lb_stamp <= stage_stamp;
    lb_bin   <= scaled;
    lb_hit   <= in_range;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      lb_valid <= 1'b0;
    else if (advance)
      lb_valid <= stage_valid;
  end

  // binning latency
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      stamp <= 8'd0;
    else
      stamp <= stamp + 8'd1;
  end

  assign latency       = stamp - lb_stamp + 8'd1;
  assign latency_floor = perf_clear ? 8'd0 : latency_max;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      latency_max <= 8'd0;
    else if (lb_valid && lb_ready && latency > latency_floor)
      latency_max <= latency;
    else
      latency_max <= latency_floor;
  end

  assign perf_bin_lat = {8'd0, latency_max};

endmodule
