`timescale 1ns/1ps

module dfs_top_tb;

  localparam logic [31:0] ID_VALUE = 32'h4446_5331;
  localparam int INIT_CYCLES = 300;
  localparam int AGC_LATENCY = 6;
  localparam int NODE = 2;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real CORE_RESET_NS = 20.0;
  localparam int RING_RESET_CYCLES = 3;

  // register offsets
  localparam int TOP_ID = 'h00;
  localparam int TOP_CTRL = 'h01;
  localparam int TOP_SCRATCH = 'h02;
  localparam int SLICE_ID = 'h00;
  localparam int SLICE_EVT_DROP = 'h08;
  localparam int SLICE_BIN_LOST = 'h09;
  localparam int SLICE_BIN_SHIFT = 'h07;
  localparam int SLICE_PERF_BIN_LAT = 'h0A;
  localparam int SLICE_PERF_BIN_DRAIN = 'h0B;
  localparam int SLICE_PERF_ACCEPT = 'h0C;
  localparam int SLICE_PERF_RD_START = 'h0D;
  localparam int SLICE_PERF_RD_CYCLES = 'h0E;
  localparam int SLICE_HIST_ADDR = 'h10;
  localparam int SLICE_HIST_DATA = 'h11;

  // script operations, as written by tests/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_START = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_POLL = 4;
  localparam int OP_SET = 5;
  localparam int OP_EXPECT_RETUNE = 7;
  localparam int OP_HIST_BIN = 8;
  localparam int OP_EVENTS = 9;
  localparam int OP_PERF = 10;
  localparam int OP_HOLD_RISES = 11;
  localparam int OP_SPURIOUS_DONE = 12;
  localparam int OP_WAIT = 13;
  localparam int OP_ALIGN = 15;
  localparam int OP_MARK = 16;
  localparam int OP_SYNC = 17;
  localparam int OP_ROUND_ROBIN = 18;
  localparam int OP_RETUNE_GAP = 19;

  localparam int SET_RETUNE_DELAY = 0;
  localparam int SET_READY_MODE = 1;
  localparam int SET_READY_PERCENT = 2;
  localparam int SET_PASS_PERCENT = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  localparam int STIM_SAMPLE = 1;
  localparam int STIM_BLANK = 2;
  localparam int STIM_SEGMENT = 3;

  function automatic logic [9:0] slice_addr(int index, int offset);
    return 10'((index + 1) * 128 + offset);
  endfunction

  function automatic logic [9:0] cls_addr(int offset);
    return 10'(5 * 128 + offset);
  endfunction

  // clocks and resets
  real core_period_ns;
  string test_name;
  int seed;
  longint watchdog_cycles;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  logic [7:0]  fe_valid;
  logic [95:0] fe_i;
  logic [95:0] fe_q;
  logic        fe_retune_done;
  logic [7:0]  fe_agc_hold;
  logic        fe_retune_valid;
  logic [6:0]  fe_retune_position;
  logic [2:0]  tx_blank;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        scan_en;
  logic [51:0] scan_in;
  logic [51:0] scan_out;

  dfs_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .fe_valid           (fe_valid),
    .fe_i               (fe_i),
    .fe_q               (fe_q),
    .fe_retune_done     (fe_retune_done),
    .fe_agc_hold        (fe_agc_hold),
    .fe_retune_valid    (fe_retune_valid),
    .fe_retune_position (fe_retune_position),
    .tx_blank           (tx_blank),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data),
    .rpt_ready          (rpt_ready),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial begin
    core_period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(0.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle;
  longint rcycle;

  initial begin
    cycle = 0;
    rcycle = 0;
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) rcycle <= rcycle + 1;

  // verdict and figures
  int errors;
  int fig_agc_latency;
  int fig_bin_latency;
  int fig_bin_drain;
  int fig_accept;
  int fig_accept_one_bank;
  int fig_readout;
  int fig_readout_start;
  int depth;
  bit print_accept;
  // +show_reads prints the value of every script read, for sweeps that judge the values themselves
  bit show_reads;
  real steady_start_ns;
  real steady_end_ns;

  initial begin
    errors = 0;
    fig_agc_latency = -1;
    fig_bin_latency = -1;
    fig_bin_drain = -1;
    fig_accept = -1;
    fig_accept_one_bank = -1;
    fig_readout = -1;
    fig_readout_start = -1;
    depth = 0;
    print_accept = 1'b0;
    steady_start_ns = -1.0;
    steady_end_ns = -1.0;
  end

  function automatic void finish_run();
    if (fig_agc_latency >= 0)
      $display("FIGURE agc_latency_cycles %0d", fig_agc_latency);
    if (fig_bin_latency >= 0)
      $display("FIGURE bin_latency_cycles %0d", fig_bin_latency);
    if (fig_accept >= 0 && print_accept)
      $display("FIGURE accept_interval_cycles %0d", fig_accept);
    if (fig_accept_one_bank >= 0)
      $display("FIGURE accept_interval_one_bank_cycles %0d", fig_accept_one_bank);
    if (fig_readout >= 0)
      $display("FIGURE readout_cycles %0d", fig_readout);
    if (depth > 0)
      $display("FIGURE lookback_depth %0d", depth);
    if (fig_readout_start >= 0)
      $display("FIGURE readout_start_cycles %0d", fig_readout_start);
    if (fig_bin_drain >= 0)
      $display("FIGURE bin_drain_cycles %0d", fig_bin_drain);
    if (steady_start_ns >= 0.0 && steady_end_ns > steady_start_ns) begin
      $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
      $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 25)
      finish_run();
  endfunction

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  // bench random numbers
  logic [63:0] rng_state;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [5:0] peak_code(logic [23:0] power);
    int lead;
    lead = 0;
    for (int b = 0; b < 24; b++)
      if (power[b])
        lead = b;
    if (lead == 0)
      return 6'd0;
    return {5'(lead), power[lead - 1]};
  endfunction

  // core domain state
  longint core_release_edge;
  longint quiet_from;
  longint quiet_until;
  longint hold_quiet_until;
  bit     core_in_reset;

  longint last_sample[8];
  longint previous_sample[8];
  longint last_retune_cycle;
  int     hold_rises[8];
  logic [7:0] hold_previous;

  int     retune_delay;
  bit     retune_outstanding;
  longint done_at;
  longint spurious_done_at;
  int     retune_count;
  int     retune_position[$];
  longint retune_cycle[$];

  int     ready_mode;
  int     ready_percent;
  bit     rpt_previous_valid;
  bit     rpt_previous_ready;
  logic [63:0] rpt_previous_data;
  // Each source keeps a plain array with head and tail, because Verilator 5.046 gives the queues of
  // an unpacked array one shared storage.
  localparam int RX_DEPTH = 8192;
  logic [63:0] rx_word [5][RX_DEPTH];
  int     rx_head[5];
  int     rx_tail[5];
  int     grant_source[8192];
  longint grant_cycle[8192];
  int     grant_count;
  longint release_cycle;
  logic [2:0] blank_value;

  typedef struct {
    longint at;
    int     kind;
    int     lane;
    int     i;
    int     q;
  } drive_item_t;

  drive_item_t drive_queue[$];

  initial begin
    core_release_edge = 0;
    quiet_from = -1;
    quiet_until = -1;
    hold_quiet_until = -1;
    core_in_reset = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      last_sample[lane] = -100;
      previous_sample[lane] = -100;
      hold_rises[lane] = 0;
    end
    last_retune_cycle = -100;
    hold_previous = 8'h00;
    retune_delay = 20;
    retune_outstanding = 1'b0;
    done_at = -1;
    spurious_done_at = -1;
    retune_count = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    rpt_previous_valid = 1'b0;
    rpt_previous_ready = 1'b0;
    rpt_previous_data = '0;
    blank_value = 3'b000;
    for (int s = 0; s < 5; s++) begin
      rx_head[s] = 0;
      rx_tail[s] = 0;
    end
    grant_count = 0;
    release_cycle = -1;
  end

  function automatic int rx_size(int source);
    return rx_tail[source] - rx_head[source];
  endfunction

  function automatic logic [63:0] rx_front(int source);
    return rx_word[source][rx_head[source] % RX_DEPTH];
  endfunction

  function automatic void rx_pop(int source);
    rx_head[source]++;
  endfunction

  function automatic void rx_clear(int source);
    rx_head[source] = rx_tail[source];
  endfunction

  // stimulus player, each segment timed from its own base cycle
  logic [63:0] stim_mem [0:131071];
  bit     player_on;
  bit     scramble_idle;
  int     player_index;
  int     player_segment;
  longint start_cycle;
  longint segment_base[16];
  bit     segment_ready[16];

  initial begin
    player_on = 1'b0;
    scramble_idle = 1'b1;
    player_index = 0;
    player_segment = 0;
    start_cycle = 0;
    for (int n = 0; n < 16; n++) begin
      segment_base[n] = 0;
      segment_ready[n] = 1'b0;
    end
  end

  function automatic void schedule_drive(drive_item_t item);
    int position;
    position = drive_queue.size();
    while (position > 0 && drive_queue[position - 1].at > item.at)
      position--;
    drive_queue.insert(position, item);
  endfunction

  function automatic void apply_sample(int lane, logic [11:0] i_value, logic [11:0] q_value);
    if (fe_valid[lane])
      fail($sformatf("two samples for lane %0d in one cycle", lane));
    fe_valid[lane] = 1'b1;
    fe_i[12 * lane +: 12] = i_value;
    fe_q[12 * lane +: 12] = q_value;
    previous_sample[lane] = last_sample[lane];
    last_sample[lane] = cycle;
  endfunction

  // core monitors and drivers, on the falling edge
  function automatic void core_monitor();
    logic [7:0] rising;
    logic [7:0] falling;
    int latency;
    bit transfer;
    logic [1:0] kind;
    logic [2:0] source;

    if (cycle >= quiet_from && cycle < quiet_until) begin
      if (fe_retune_valid !== 1'b0)
        fail("fe_retune_valid not low during reset or initialization");
      if (rpt_valid !== 1'b0)
        fail("rpt_valid not low during reset or initialization");
    end
    if (cycle >= quiet_from && cycle < hold_quiet_until && fe_agc_hold !== 8'h00)
      fail($sformatf("fe_agc_hold %02h during reset or initialization", fe_agc_hold));

    // agc hold at the pins
    if (!core_in_reset && !$isunknown(fe_agc_hold)) begin
      rising = fe_agc_hold & ~hold_previous;
      falling = ~fe_agc_hold & hold_previous;
      for (int lane = 0; lane < 8; lane++) begin
        if (rising[lane] || falling[lane]) begin
          if (last_sample[lane] == cycle - AGC_LATENCY || previous_sample[lane] == cycle - AGC_LATENCY ||
              (falling[lane] && last_retune_cycle == cycle - AGC_LATENCY))
            latency = AGC_LATENCY;
          else begin
            latency = int'(cycle - last_sample[lane]);
            if (falling[lane] && last_retune_cycle > last_sample[lane])
              latency = int'(cycle - last_retune_cycle);
            fail($sformatf("fe_agc_hold[%0d] %s %0d cycles after its cause, expected %0d",
                           lane, rising[lane] ? "rose" : "fell", latency, AGC_LATENCY));
          end
          if (latency > fig_agc_latency)
            fig_agc_latency = latency;
          if (rising[lane])
            hold_rises[lane]++;
        end
      end
    end
    hold_previous = core_in_reset ? 8'h00 : fe_agc_hold;

    // retune handshake
    if (!core_in_reset && fe_retune_valid === 1'b1) begin
      if (retune_outstanding)
        fail("second fe_retune_valid before fe_retune_done");
      retune_outstanding = 1'b1;
      last_retune_cycle = cycle;
      retune_position.push_back(int'(fe_retune_position));
      retune_cycle.push_back(cycle);
      retune_count++;
      done_at = cycle + longint'(retune_delay);
    end

    // report port
    if (core_in_reset) begin
      rpt_previous_valid = 1'b0;
    end else begin
      if (rpt_previous_valid && !rpt_previous_ready) begin
        if (rpt_valid !== 1'b1)
          fail("rpt_valid dropped before the transfer");
        else if (rpt_data !== rpt_previous_data)
          fail($sformatf("rpt_data changed from %016h to %016h before the transfer", rpt_previous_data, rpt_data));
      end
      case (ready_mode)
        READY_ALWAYS: rpt_ready = 1'b1;
        READY_STALL: rpt_ready = 1'b0;
        default: rpt_ready = random_below(100) < ready_percent;
      endcase
      transfer = rpt_valid === 1'b1 && rpt_ready;
      if (rpt_valid === 1'b1 && $isunknown(rpt_data))
        fail("rpt_data unknown while rpt_valid");
      if (transfer) begin
        kind = rpt_data[63:62];
        source = rpt_data[61:59];
        if (kind == 2'b01 && source <= 3'd3 || kind == 2'b10 && source == 3'd4) begin
          if (rx_size(int'(source)) >= RX_DEPTH)
            fail("report buffer of the bench overflowed");
          rx_word[source][rx_tail[source] % RX_DEPTH] = rpt_data;
          rx_tail[source]++;
          if (grant_count < 8192) begin
            grant_source[grant_count] = int'(source);
            grant_cycle[grant_count] = cycle;
            grant_count++;
          end
        end else begin
          fail($sformatf("report word %016h has type %0b and source %0d", rpt_data, kind, source));
        end
      end
      rpt_previous_valid = rpt_valid === 1'b1;
      rpt_previous_ready = rpt_ready;
      rpt_previous_data = rpt_data;
    end
  endfunction

  function automatic void core_drive();
    logic [63:0] record;
    longint at;
    int kind;

    fe_valid = 8'h00;
    if (scramble_idle) begin
      for (int lane = 0; lane < 8; lane++) begin
        fe_i[12 * lane +: 12] = 12'(random32());
        fe_q[12 * lane +: 12] = 12'(random32());
      end
    end

    while (player_on) begin
      record = stim_mem[player_index];
      kind = int'(record[39:36]);
      if (kind == 0) begin
        player_on = 1'b0;
        break;
      end
      if (kind == STIM_SEGMENT) begin
        if (player_segment == 15 || !segment_ready[player_segment + 1])
          break;
        player_segment++;
        player_index++;
        continue;
      end
      at = segment_base[player_segment] + longint'(record[63:40]);
      if (at > cycle)
        break;
      if (at < cycle)
        fail($sformatf("stimulus record %0d out of order", player_index));
      if (kind == STIM_SAMPLE)
        apply_sample(int'(record[26:24]), record[23:12], record[11:0]);
      else if (kind == STIM_BLANK)
        blank_value = record[2:0];
      player_index++;
    end

    while (drive_queue.size() > 0 && drive_queue[0].at <= cycle) begin
      if (drive_queue[0].at < cycle)
        fail("bench drive item missed its cycle");
      if (drive_queue[0].kind == STIM_SAMPLE)
        apply_sample(drive_queue[0].lane, 12'(drive_queue[0].i), 12'(drive_queue[0].q));
      else
        blank_value = 3'(drive_queue[0].i);
      void'(drive_queue.pop_front());
    end
    tx_blank = blank_value;

    fe_retune_done = 1'b0;
    if (done_at == cycle && retune_outstanding) begin
      fe_retune_done = 1'b1;
      retune_outstanding = 1'b0;
    end
    if (spurious_done_at == cycle) begin
      if (retune_outstanding)
        fail("spurious fe_retune_done requested while a retune is outstanding");
      fe_retune_done = 1'b1;
    end
  endfunction

  always @(negedge core_clk) begin
    core_monitor();
    core_drive();
  end

  // register ring
  typedef struct {
    longint     at;
    logic [47:0] data;
    logic [47:0] mask;
    string      what;
  } ring_expect_t;

  typedef struct {
    longint     at;
    logic [47:0] data;
    int         outcome;
  } ring_packet_t;

  localparam int RING_PASS = 0;
  localparam int RING_LOST = 1;
  localparam int RING_ERROR_IN_PLACE = 2;

  ring_expect_t ring_expected[$];
  ring_packet_t ring_directed[$];
  int     pass_percent;
  bit     ring_in_reset;
  longint ring_quiet_from;
  longint ring_quiet_until;
  bit     own_request;
  bit     own_outstanding;
  bit     own_done;
  bit     own_write;
  logic [9:0]  own_addr;
  logic [31:0] own_wdata;
  logic [31:0] own_rdata;
  bit     own_error;
  longint own_sent_rcycle;
  longint own_sent_cycle;
  bit     own_aborted;
  longint ring_accept_from;

  initial begin
    pass_percent = 0;
    ring_in_reset = 1'b1;
    ring_quiet_from = -1;
    ring_quiet_until = -1;
    own_request = 1'b0;
    own_outstanding = 1'b0;
    own_done = 1'b0;
    own_write = 1'b0;
    own_addr = '0;
    own_wdata = '0;
    own_rdata = '0;
    own_error = 1'b0;
    own_sent_rcycle = 0;
    own_sent_cycle = 0;
    own_aborted = 1'b0;
    ring_accept_from = 0;
  end

  function automatic logic [47:0] ring_packet(bit response, bit write, bit error, int node, logic [9:0] addr,
                                              logic [31:0] data);
    return {response, write, error, 3'(node), addr, data};
  endfunction

  function automatic logic [47:0] random_foreign_packet();
    logic [47:0] packet;
    logic [31:0] upper;
    int node;
    upper = random32();
    packet = {upper[15:0], random32()};
    if (upper[31]) begin
      packet[47] = 1'b1;
    end else begin
      packet[47] = 1'b0;
      packet[45] = 1'b0;
      node = random_below(7);
      packet[44:42] = 3'(node >= NODE ? node + 1 : node);
    end
    return packet;
  endfunction

  function automatic void ring_monitor();
    logic [47:0] packet;
    bit matched;

    if (rcycle >= ring_quiet_from && rcycle < ring_quiet_until && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low during the ring reset");
    while (ring_expected.size() > 0 && ring_expected[0].at < rcycle) begin
      fail($sformatf("ring packet %012h (%s) did not leave in ring cycle %0d", ring_expected[0].data,
                     ring_expected[0].what, ring_expected[0].at));
      void'(ring_expected.pop_front());
    end
    if (ring_in_reset)
      return;
    matched = 1'b0;
    if (ring_expected.size() > 0 && ring_expected[0].at == rcycle) begin
      matched = 1'b1;
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring packet %012h (%s) missing on ring_out", ring_expected[0].data, ring_expected[0].what));
      else if ((ring_out_data & ring_expected[0].mask) !== (ring_expected[0].data & ring_expected[0].mask))
        fail($sformatf("ring_out %012h, expected %012h (%s)", ring_out_data, ring_expected[0].data,
                       ring_expected[0].what));
      void'(ring_expected.pop_front());
    end
    if (ring_out_valid === 1'b1 && !matched) begin
      packet = ring_out_data;
      if (own_outstanding && packet[47] && packet[44:42] == 3'(NODE) && packet[41:32] == own_addr) begin
        if (packet[46] !== own_write)
          fail($sformatf("response %012h has the wrong write bit", packet));
        if (own_write && !packet[45] && packet[31:0] !== own_wdata)
          fail($sformatf("write response %012h does not echo %08h", packet, own_wdata));
        own_rdata = packet[31:0];
        own_error = packet[45];
        own_outstanding = 1'b0;
        own_done = 1'b1;
      end else begin
        fail($sformatf("unexpected packet %012h on ring_out", packet));
      end
    end else if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
    end
  endfunction

  function automatic void ring_drive();
    ring_packet_t item;
    logic [47:0] packet;
    logic [31:0] upper;

    ring_in_valid = 1'b0;
    upper = random32();
    ring_in_data = {upper[15:0], random32()};
    if (own_request && !ring_in_reset && rcycle >= ring_accept_from) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_packet(1'b0, own_write, 1'b0, NODE, own_addr, own_wdata);
      own_request = 1'b0;
      own_outstanding = 1'b1;
      own_sent_rcycle = rcycle;
      own_sent_cycle = cycle;
    end else if (ring_directed.size() > 0 && ring_directed[0].at <= rcycle) begin
      item = ring_directed.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = item.data;
      if (item.outcome == RING_PASS)
        ring_expected.push_back('{rcycle + 2, item.data, '1, "pass-through"});
      else if (item.outcome == RING_ERROR_IN_PLACE)
        ring_expected.push_back('{rcycle + 2, {1'b1, item.data[46], 1'b1, item.data[44:32], 32'h0},
                                  {3'b111, 13'h1FFF, 32'h0}, "error in place"});
    end else if (!ring_in_reset && rcycle >= ring_accept_from && pass_percent > 0 &&
                 random_below(100) < pass_percent) begin
      packet = random_foreign_packet();
      ring_in_valid = 1'b1;
      ring_in_data = packet;
      ring_expected.push_back('{rcycle + 2, packet, '1, "pass-through"});
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_monitor();
    ring_drive();
  end

  // one register access, the caller checks the error flag
  task automatic ring_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error);
    int waited;
    while (own_request || own_outstanding)
      @(negedge ring_clk);
    own_write = write;
    own_addr = addr;
    own_wdata = wdata;
    own_done = 1'b0;
    own_aborted = 1'b0;
    own_request = 1'b1;
    waited = 0;
    while (!own_done) begin
      @(negedge ring_clk);
      waited++;
      if (own_aborted) begin
        rdata = 'x;
        error = 1'b1;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("no response to the %s of %03h", write ? "write" : "read", addr));
        own_outstanding = 1'b0;
        rdata = 'x;
        error = 1'b1;
        return;
      end
    end
    rdata = own_rdata;
    error = own_error;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ring_access(1'b1, addr, data, rdata, error);
    if (error)
      fail($sformatf("write of %08h to %03h got an error response", data, addr));
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    bit error;
    ring_access(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("read of %03h got an error response", addr));
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, expected, mask));
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // resets
  task automatic assert_core_reset();
    @(negedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    quiet_from = cycle + 8;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    hold_quiet_until = quiet_until;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = cycle + 1;
    quiet_until = core_release_edge + INIT_CYCLES;
    hold_quiet_until = quiet_until + AGC_LATENCY;
    core_in_reset = 1'b0;
    retune_outstanding = 1'b0;
    done_at = -1;
    for (int lane = 0; lane < 8; lane++) begin
      last_sample[lane] = -100;
      previous_sample[lane] = -100;
    end
    events_calibrated = 1'b0;
  endtask

  // core reset at its minimum length
  task automatic pulse_core_reset();
    assert_core_reset();
    #(CORE_RESET_NS);
    release_core_reset();
  endtask

  task automatic assert_ring_reset();
    @(negedge ring_clk);
    #(1.1);
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
    ring_quiet_from = rcycle + 2;
    ring_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    ring_expected.delete();
    ring_directed.delete();
    if (own_outstanding || own_request) begin
      own_outstanding = 1'b0;
      own_request = 1'b0;
      own_aborted = 1'b1;
    end
  endtask

  // Release just after a rising edge, so that a packet driven in the returned ring cycle is sampled by the
  // first edge after release and one driven three cycles later by the fourth.
  task automatic release_ring_reset(output longint first_edge_cycle);
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_quiet_until = rcycle;
    first_edge_cycle = rcycle;
    ring_accept_from = rcycle + 3;
  endtask

  task automatic ring_ready_after_release(input longint first_edge_cycle);
    while (rcycle < first_edge_cycle + 3)
      @(negedge ring_clk);
  endtask

  task automatic wait_initialized();
    wait_until_cycle(core_release_edge + INIT_CYCLES);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    fe_valid = 8'h00;
    fe_i = '0;
    fe_q = '0;
    fe_retune_done = 1'b0;
    tx_blank = 3'b000;
    rpt_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    quiet_from = 8;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    hold_quiet_until = quiet_until;
    #(30.0);
    begin
      longint first_edge;
      release_ring_reset(first_edge);
      release_core_reset();
      ring_ready_after_release(first_edge);
    end
    wait_initialized();
  endtask

  // report checks
  logic [127:0] expect_mem [0:16383];
  bit     events_calibrated;
  logic [31:0] ts_offset;

  initial begin
    events_calibrated = 1'b0;
    ts_offset = '0;
  end

  function automatic longint record_open_cycle(logic [127:0] record);
    return segment_base[record[91:88]] + longint'(record[123:100]);
  endfunction

  // width of a pulse cut by a retune marker
  function automatic int runtime_width(logic [127:0] record);
    int segment;
    int count;
    int lane;
    longint at;
    longint open_cycle;
    longint marker;
    segment = 0;
    count = 0;
    lane = int'(record[79:77]);
    open_cycle = record_open_cycle(record);
    if (int'(record[87:80]) >= retune_cycle.size())
      return 0;
    marker = retune_cycle[record[87:80]];
    for (int n = 0; n < 131072; n++) begin
      if (stim_mem[n][39:36] == 4'd0)
        break;
      if (stim_mem[n][39:36] == 4'(STIM_SEGMENT)) begin
        segment++;
        continue;
      end
      at = segment_base[segment] + longint'(stim_mem[n][63:40]);
      if (stim_mem[n][39:36] == 4'(STIM_SAMPLE) && int'(stim_mem[n][26:24]) == lane && at >= open_cycle && at < marker)
        count++;
    end
    return count;
  endfunction

  function automatic logic [63:0] expected_pulse_word(logic [127:0] record);
    logic [63:0] word;
    word = record[63:0];
    word[58:27] = 32'(record_open_cycle(record)) + ts_offset;
    if (record[96])
      word[26:15] = 12'(runtime_width(record));
    return word;
  endfunction

  function automatic bit same_close(logic [127:0] first, logic [127:0] second);
    return first[91:88] == second[91:88] && first[79:64] == second[79:64] && !first[96] && !second[96];
  endfunction

  function automatic bit words_match(logic [63:0] seen, logic [63:0] wanted, bit detection);
    if (detection)
      return (seen & ~64'h0000_000F_FFFF_FFF0) === (wanted & ~64'h0000_000F_FFFF_FFF0);
    return seen === wanted;
  endfunction

  int wanted[5][16384];
  int wanted_count[5];

  task automatic check_events(input int group, input bit drops_allowed);
    int swap;
    logic [63:0] seen;
    logic [63:0] word;
    logic [31:0] dropped;
    int source;
    int index;
    int skipped;

    for (int s = 0; s < 5; s++)
      wanted_count[s] = 0;
    for (int n = 0; n < 16384; n++) begin
      if (expect_mem[n][127:124] == 4'd0)
        break;
      if (int'(expect_mem[n][95:92]) != group)
        continue;
      source = expect_mem[n][127:124] == 4'd2 ? 4 : int'(expect_mem[n][99:97]);
      wanted[source][wanted_count[source]] = n;
      wanted_count[source]++;
    end

    if (!events_calibrated) begin
      for (int s = 0; s < 4 && !events_calibrated; s++) begin
        if (wanted_count[s] > 0 && rx_size(s) > 0) begin
          seen = rx_front(s);
          ts_offset = seen[58:27] - 32'(record_open_cycle(expect_mem[wanted[s][0]]));
          events_calibrated = 1'b1;
        end
      end
    end

    for (int s = 0; s < 5; s++) begin
      index = 0;
      skipped = 0;
      while (rx_size(s) > 0 && index < wanted_count[s]) begin
        seen = rx_front(s);
        word = s == 4 ? expect_mem[wanted[s][index]][63:0] : expected_pulse_word(expect_mem[wanted[s][index]]);
        // same-cycle closes on both lanes come in either order
        if (s < 4 && !words_match(seen, word, 1'b0) && index + 1 < wanted_count[s] &&
            same_close(expect_mem[wanted[s][index]], expect_mem[wanted[s][index + 1]]) &&
            words_match(seen, expected_pulse_word(expect_mem[wanted[s][index + 1]]), 1'b0)) begin
          swap = wanted[s][index];
          wanted[s][index] = wanted[s][index + 1];
          wanted[s][index + 1] = swap;
          word = expected_pulse_word(expect_mem[wanted[s][index]]);
        end
        if (words_match(seen, word, s == 4)) begin
          rx_pop(s);
          index++;
        end else if (drops_allowed && s < 4) begin
          skipped++;
          index++;
        end else begin
          fail($sformatf("source %0d report %0d is %016h, expected %016h", s, index, seen, word));
          rx_pop(s);
          index++;
        end
      end
      if (drops_allowed && s < 4) begin
        skipped += wanted_count[s] - index;
        reg_read(slice_addr(s, SLICE_EVT_DROP), dropped);
        if (int'(dropped[15:0]) != skipped)
          fail($sformatf("slice %0d dropped %0d pulse-event reports but EVT_DROP is %0d", s, skipped, dropped[15:0]));
        else if (skipped > 0)
          $display("slice %0d: %0d pulse-event reports dropped, EVT_DROP agrees", s, skipped);
      end else if (index < wanted_count[s]) begin
        fail($sformatf("source %0d sent %0d of %0d expected reports; next missing %016h", s, index,
                       wanted_count[s], s == 4 ? expect_mem[wanted[s][index]][63:0] : expected_pulse_word(expect_mem[wanted[s][index]])));
      end
      if (rx_size(s) > 0)
        fail($sformatf("source %0d sent %0d more reports than expected, first %016h", s, rx_size(s),
                       rx_front(s)));
      $display("source %0d: %0d reports checked", s, index - skipped);
      rx_clear(s);
    end
  endtask

  // Every slice word after the release was waiting before it, so once the merge has passed on what it
  // held, its grants follow the round-robin order from the slice granted just before. With strict set,
  // the slices' words all arrived in the same cycles, and the order must hold from the first one.
  // The classifier is left out because it offers its next detection only after the last is taken.
  task automatic check_round_robin(input int least, input bit strict);
    int order[$];
    int first;
    int total;
    int remaining[4];
    int current;
    int next;
    bit matched;
    string text;

    first = 0;
    while (first < grant_count && grant_cycle[first] < release_cycle)
      first++;
    // after a classifier grant the pointer continues at slice 0, as after slice 3
    current = first > 0 ? grant_source[first - 1] % 4 + (grant_source[first - 1] == 4 ? 3 : 0) : -1;
    for (int n = first; n < grant_count; n++)
      if (grant_source[n] < 4)
        order.push_back(grant_source[n]);
    total = order.size();
    if (release_cycle < 0 || current < 0 || total < least) begin
      fail($sformatf("round-robin check needs a stall and %0d slice words after it, saw %0d", least, total));
      return;
    end
    text = "";
    foreach (order[n])
      text = {text, $sformatf("%0d", order[n])};
    for (int held = 0; held <= (strict ? 0 : total - least); held++) begin
      for (int s = 0; s < 4; s++)
        remaining[s] = 0;
      for (int n = held; n < total; n++)
        remaining[order[n]]++;
      if (held > 0)
        current = order[held - 1];
      matched = 1'b1;
      for (int n = held; n < total && matched; n++) begin
        next = current;
        for (int step = 1; step <= 4; step++) begin
          if (remaining[(current + step) % 4] > 0) begin
            next = (current + step) % 4;
            break;
          end
        end
        if (order[n] != next)
          matched = 1'b0;
        remaining[next]--;
        current = next;
      end
      if (matched) begin
        $display("round robin: slice words after the release %s, the last %0d in strict order", text, total - held);
        return;
      end
    end
    fail($sformatf("slice words after the stall in the order %s, not round robin", text));
  endtask

  // figures from the PERF registers
  task automatic read_perf(input logic [31:0] which);
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      if (which[0]) begin
        reg_read(slice_addr(s, SLICE_PERF_BIN_LAT), value);
        if (int'(value[15:0]) > fig_bin_latency)
          fig_bin_latency = int'(value[15:0]);
        if (value[15:0] == 16'd0 || int'(value[15:0]) > depth)
          fail($sformatf("slice %0d PERF_BIN_LAT is %0d, outside 1 to %0d", s, value[15:0], depth));
      end
      if (which[1]) begin
        reg_read(slice_addr(s, SLICE_PERF_BIN_DRAIN), value);
        if (int'(value[15:0]) > fig_bin_drain)
          fig_bin_drain = int'(value[15:0]);
        // every interval of these trains lands in one bank and in a word of its own
        if (which[5] && int'(value[15:0]) < depth)
          fail($sformatf("slice %0d PERF_BIN_DRAIN is %0d, below the %0d increments of one bank", s,
                         value[15:0], depth));
      end
      if (which[2]) begin
        reg_read(slice_addr(s, SLICE_PERF_ACCEPT), value);
        if (int'(value[15:0]) > fig_accept)
          fig_accept = int'(value[15:0]);
        if (value[15:0] == 16'd0 || int'(value[15:0]) > depth / 2)
          fail($sformatf("slice %0d PERF_ACCEPT is %0d, outside 1 to %0d", s, value[15:0], depth / 2));
      end
      if (which[6]) begin
        reg_read(slice_addr(s, SLICE_PERF_ACCEPT), value);
        if (int'(value[15:0]) > fig_accept)
          fig_accept = int'(value[15:0]);
        if (int'(value[15:0]) != depth / 2)
          fail($sformatf("slice %0d PERF_ACCEPT is %0d after the backlog behind the readout, expected %0d", s,
                         value[15:0], depth / 2));
      end
      if (which[3]) begin
        reg_read(slice_addr(s, SLICE_PERF_ACCEPT), value);
        if (int'(value[15:0]) > fig_accept_one_bank)
          fig_accept_one_bank = int'(value[15:0]);
      end
      if (which[4]) begin
        reg_read(slice_addr(s, SLICE_PERF_RD_START), value);
        if (int'(value[15:0]) > fig_readout_start)
          fig_readout_start = int'(value[15:0]);
        reg_read(slice_addr(s, SLICE_PERF_RD_CYCLES), value);
        if (int'(value[15:0]) > fig_readout)
          fig_readout = int'(value[15:0]);
        if (value[15:0] != 16'd64)
          fail($sformatf("slice %0d PERF_RD_CYCLES is %0d, the readout takes exactly 64", s, value[15:0]));
      end
    end
  endtask

  // generated scenarios
  logic [127:0] script_mem [0:16383];
  int     bins_checked;

  initial
    bins_checked = 0;

  task automatic load_case(input string name);
    string prefix;
    prefix = $sformatf("tests/cases/%s.d%0d", name, depth);
    for (int n = 0; n < 16384; n++) begin
      script_mem[n] = '0;
      expect_mem[n] = '0;
    end
    stim_mem[0] = '0;
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim_mem);
    $readmemh({prefix, ".script.hex"}, script_mem);
    $readmemh({prefix, ".expect.hex"}, expect_mem);
    if (script_mem[0][127:120] == 8'd0)
      fail($sformatf("case %s has no script for depth %0d", name, depth));
  endtask

  task automatic run_script();
    logic [127:0] record;
    int op;
    longint at;
    logic [31:0] arg;
    logic [63:0] data;
    logic [31:0] value;
    bit error;
    int tries;
    bit started;
    int segment;
    longint gap_first;
    longint gap_second;

    started = 1'b0;
    segment = 0;
    for (int n = 0; n < 16384; n++) begin
      record = script_mem[n];
      op = int'(record[127:120]);
      arg = record[95:64];
      data = record[63:0];
      if (op == OP_END)
        break;
      if (started) begin
        at = segment_base[segment] + longint'(record[119:96]);
        wait_until_cycle(at);
        if (op == OP_WRITE && arg[17] && cycle > at + 16)
          fail($sformatf("script line %0d ran %0d cycles late", n, cycle - at));
      end
      case (op)
        OP_START: begin
          start_cycle = cycle + 16;
          segment_base[0] = start_cycle;
          segment_ready[0] = 1'b1;
          player_index = 0;
          player_segment = 0;
          player_on = 1'b1;
          started = 1'b1;
        end
        OP_ALIGN: begin
          tries = 0;
          while (retune_count <= int'(arg[15:0]) && tries < 200000) begin
            @(negedge core_clk);
            tries++;
          end
          if (retune_count <= int'(arg[15:0])) begin
            fail($sformatf("retune %0d never came", arg[15:0]));
            finish_run();
          end
          if (arg[24]) begin
            if (retune_position[arg[15:0]] != int'(arg[22:16]))
              fail($sformatf("retune %0d went to position %0d, expected %0d", arg[15:0], retune_position[arg[15:0]],
                             arg[22:16]));
            if (retune_cycle[arg[15:0]] < segment_base[segment] + longint'(data[39:16]) ||
                retune_cycle[arg[15:0]] > segment_base[segment] + longint'(data[63:40]))
              fail($sformatf("retune %0d came at segment cycle %0d, outside %0d to %0d", arg[15:0],
                             retune_cycle[arg[15:0]] - segment_base[segment], data[39:16], data[63:40]));
          end
          $display("retune %0d to position %0d at segment %0d cycle %0d", arg[15:0], retune_position[arg[15:0]],
                   segment, retune_cycle[arg[15:0]] - segment_base[segment]);
          if (segment == 15)
            fail("too many segments");
          segment++;
          segment_base[segment] = retune_cycle[arg[15:0]] + longint'(data[15:0]);
          segment_ready[segment] = 1'b1;
          if (cycle >= segment_base[segment])
            fail($sformatf("segment %0d starts %0d cycles after retune %0d, already passed", segment, data[15:0],
                           arg[15:0]));
        end
        OP_SYNC: begin
          if (segment == 15)
            fail("too many segments");
          segment++;
          segment_base[segment] = cycle + longint'(data[31:0]);
          segment_ready[segment] = 1'b1;
        end
        OP_WRITE: begin
          ring_access(1'b1, arg[9:0], data[31:0], value, error);
          if (error != arg[16])
            fail($sformatf("write of %08h to %03h: error %0d, expected %0d", data[31:0], arg[9:0], error, arg[16]));
        end
        OP_READ: begin
          ring_access(1'b0, arg[9:0], '0, value, error);
          if (show_reads)
            $display("READ %03h %08h error %0d", arg[9:0], value, error);
          if (error != arg[16])
            fail($sformatf("read of %03h: error %0d, expected %0d", arg[9:0], error, arg[16]));
          else if (!error && (value & data[63:32]) !== (data[31:0] & data[63:32]))
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", arg[9:0], value,
                           data[31:0], data[63:32]));
        end
        OP_POLL: begin
          tries = 0;
          do begin
            ring_access(1'b0, arg[9:0], '0, value, error);
            tries++;
          end while ((error || (value & data[63:32]) !== (data[31:0] & data[63:32])) && tries < int'(arg[31:16]));
          if (error || (value & data[63:32]) !== (data[31:0] & data[63:32]))
            fail($sformatf("register %03h never reached %08h under mask %08h (last %08h)", arg[9:0], data[31:0],
                           data[63:32], value));
        end
        OP_SET: begin
          case (int'(arg))
            SET_RETUNE_DELAY: retune_delay = int'(data[31:0]);
            SET_READY_MODE: begin
              if (ready_mode == READY_STALL && int'(data[31:0]) != READY_STALL)
                release_cycle = cycle;
              ready_mode = int'(data[31:0]);
            end
            SET_READY_PERCENT: ready_percent = int'(data[31:0]);
            SET_PASS_PERCENT: pass_percent = int'(data[31:0]);
            default: fail($sformatf("unknown setting %0d in the script", arg));
          endcase
        end
        OP_EXPECT_RETUNE: begin
          if (int'(arg) >= retune_position.size()) begin
            fail($sformatf("retune %0d never came", arg));
          end else begin
            if (retune_position[arg] != int'(data[6:0]))
              fail($sformatf("retune %0d went to position %0d, expected %0d", arg, retune_position[arg], data[6:0]));
            if (data[63:40] != 0 && (retune_cycle[arg] < segment_base[segment] + longint'(data[39:16]) ||
                                     retune_cycle[arg] > segment_base[segment] + longint'(data[63:40])))
              fail($sformatf("retune %0d came at segment cycle %0d, outside %0d to %0d", arg,
                             retune_cycle[arg] - segment_base[segment], data[39:16], data[63:40]));
          end
        end
        OP_HIST_BIN: begin
          ring_access(1'b1, slice_addr(int'(arg[12:11]), SLICE_HIST_ADDR), {21'd0, arg[10:0]}, value, error);
          ring_access(1'b0, slice_addr(int'(arg[12:11]), SLICE_HIST_DATA), '0, value, error);
          if (error || value[15:0] !== data[15:0])
            fail($sformatf("slice %0d slot %0d bin %0d holds %0d, expected %0d", arg[12:11], arg[10:8], arg[7:0],
                           value[15:0], data[15:0]));
          bins_checked++;
        end
        OP_EVENTS: check_events(int'(arg[3:0]), arg[8]);
        OP_ROUND_ROBIN: check_round_robin(int'(data[31:0]), arg[0]);
        OP_RETUNE_GAP: begin
          if (int'(arg) + 2 >= retune_cycle.size()) begin
            fail($sformatf("retune gap check needs retunes %0d to %0d", arg, arg + 2));
          end else begin
            gap_first = retune_cycle[arg + 1] - retune_cycle[arg];
            gap_second = retune_cycle[arg + 2] - retune_cycle[arg + 1];
            if (gap_first - gap_second != longint'(signed'(data[31:0])))
              fail($sformatf("retunes %0d to %0d are %0d and %0d cycles apart, expected a difference of %0d", arg,
                             arg + 2, gap_first, gap_second, signed'(data[31:0])));
          end
        end
        OP_PERF: read_perf(data[31:0]);
        OP_HOLD_RISES: begin
          if (hold_rises[arg[2:0]] != int'(data[31:0]))
            fail($sformatf("fe_agc_hold[%0d] rose %0d times, expected %0d", arg[2:0], hold_rises[arg[2:0]],
                           data[31:0]));
        end
        OP_SPURIOUS_DONE: spurious_done_at = cycle + 1;
        OP_WAIT: wait_cycles(longint'(data[31:0]));
        OP_MARK: begin
          if (data[0])
            steady_end_ns = $realtime;
          else
            steady_start_ns = $realtime;
        end
        default: fail($sformatf("unknown script operation %0d at line %0d", op, n));
      endcase
    end
    while (player_on)
      @(negedge core_clk);
    $display("script done: %0d histogram bins read, %0d retunes", bins_checked, retune_count);
  endtask

  // Pulses of the reset runs have constant power and zero Q, so their chirp is 0 whatever sample
  // came before them.
  localparam int NOISE_LIMIT = 7;
  localparam int PULSE_I = 1000;
  localparam int PULSE_WIDTH = 3;

  bit     traffic_on;
  logic [7:0] traffic_lanes;
  bit     pulses_on;
  longint traffic_next[8];
  int     pulse_left[8];
  longint pulse_first[8];
  logic [63:0] simple_expected [4][1024];
  int     simple_head[4];
  int     simple_tail[4];

  function automatic void simple_push(int index, logic [63:0] word);
    simple_expected[index][simple_tail[index] % 1024] = word;
    simple_tail[index]++;
  endfunction

  initial begin
    traffic_on = 1'b0;
    traffic_lanes = 8'hFF;
    pulses_on = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      traffic_next[lane] = 0;
      pulse_left[lane] = 0;
      pulse_first[lane] = -1;
    end
    for (int s = 0; s < 4; s++) begin
      simple_head[s] = 0;
      simple_tail[s] = 0;
    end
  end

  function automatic logic [63:0] simple_event(int lane, longint first_cycle, int width);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'b01;
    word[61:59] = 3'(lane / 2);
    word[58:27] = 32'(first_cycle);
    word[26:15] = 12'(width);
    word[14:9] = peak_code(24'(PULSE_I * PULSE_I));
    word[2:0] = 3'(lane % 2);
    return word;
  endfunction

  // traffic of the reset runs
  always @(negedge core_clk) begin
    drive_item_t item;
    logic [31:0] spacing;
    if (traffic_on) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (traffic_lanes[lane] && traffic_next[lane] <= cycle + 1) begin
          item.at = cycle + 2;
          item.kind = STIM_SAMPLE;
          item.lane = lane;
          item.q = 0;
          if (pulse_left[lane] > 0) begin
            item.i = PULSE_I;
            if (pulse_left[lane] == PULSE_WIDTH)
              pulse_first[lane] = item.at;
            pulse_left[lane]--;
          end else begin
            item.i = random_below(2 * NOISE_LIMIT + 1) - NOISE_LIMIT;
            if (pulse_first[lane] >= 0) begin
              simple_push(lane / 2, simple_event(lane, pulse_first[lane], PULSE_WIDTH));
              pulse_first[lane] = -1;
            end
            if (pulses_on && random_below(100) < 12)
              pulse_left[lane] = PULSE_WIDTH;
          end
          schedule_drive(item);
          spacing = random32();
          traffic_next[lane] = item.at + 26 + longint'(spacing[0]);
        end
      end
    end
  end


  task automatic stop_pulses();
    pulses_on = 1'b0;
    wait_cycles(27 * (PULSE_WIDTH + 2) + 40);
  endtask

  // Until the first retune after a core reset, lane 2s is in slot 0 and lane 2s+1 in slot 1, the
  // only reset state in which no slot is live on both lanes of a slice.
  task automatic check_simple_events(input bit calibrate);
    logic [63:0] wanted;
    logic [63:0] seen;
    logic [63:0] front;
    int checked;
    checked = 0;
    wait_cycles(200);
    for (int s = 0; s < 4; s++) begin
      if (calibrate && !events_calibrated && simple_tail[s] > simple_head[s] && rx_size(s) > 0) begin
        front = rx_front(s);
        ts_offset = front[58:27] - simple_expected[s][simple_head[s] % 1024][58:27];
        events_calibrated = 1'b1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      while (simple_tail[s] > simple_head[s]) begin
        wanted = simple_expected[s][simple_head[s] % 1024];
        simple_head[s]++;
        wanted[58:27] = wanted[58:27] + ts_offset;
        if (rx_size(s) == 0) begin
          fail($sformatf("slice %0d did not report %016h", s, wanted));
          continue;
        end
        seen = rx_front(s);
        rx_pop(s);
        if (seen !== wanted)
          fail($sformatf("slice %0d reported %016h, expected %016h", s, seen, wanted));
        checked++;
      end
      if (rx_size(s) > 0)
        fail($sformatf("slice %0d sent %0d unexpected reports, first %016h", s, rx_size(s), rx_front(s)));
      rx_clear(s);
    end
    if (rx_size(4) > 0)
      fail($sformatf("%0d unexpected detection reports", rx_size(4)));
    $display("%0d pulse events of the bench checked", checked);
    rx_clear(4);
  endtask

  task automatic forget_simple_events();
    for (int s = 0; s < 5; s++) begin
      if (s < 4)
        simple_head[s] = simple_tail[s];
      rx_clear(s);
    end
    for (int lane = 0; lane < 8; lane++) begin
      pulse_first[lane] = -1;
      pulse_left[lane] = 0;
    end
  endtask

  // pulse on a lane kept free of other traffic
  task automatic directed_pulse(input int lane, input longint first_cycle);
    drive_item_t item;
    item.kind = STIM_SAMPLE;
    item.lane = lane;
    item.q = 0;
    for (int n = 0; n <= PULSE_WIDTH; n++) begin
      item.at = first_cycle + 27 * n;
      item.i = n < PULSE_WIDTH ? PULSE_I : 3;
      schedule_drive(item);
    end
    simple_push(lane / 2, simple_event(lane, first_cycle, PULSE_WIDTH));
  endtask

  task automatic read_depth();
    logic [31:0] value;
    int seen_depth;
    for (int s = 0; s < 4; s++) begin
      reg_read(slice_addr(s, SLICE_ID), value);
      if (value[7:0] != 8'h51 || value[9:8] != 2'(s))
        fail($sformatf("SLICE_ID of slice %0d reads %08h", s, value));
      seen_depth = int'(value[20:16]);
      if (s == 0)
        depth = seen_depth;
      else if (seen_depth != depth)
        fail($sformatf("slice %0d reports depth %0d, slice 0 %0d", s, seen_depth, depth));
    end
    if (depth < 8 || depth > 24 || depth % 4 != 0)
      fail($sformatf("LOOKBACK_DEPTH %0d is outside 8 to 24 in steps of 4", depth));
  endtask

  // core reset in mid-traffic
  task automatic core_reset_in_traffic();
    logic [31:0] value;
    bit error;
    longint target;
    int first_good;

    pass_percent = 30;
    traffic_on = 1'b1;
    pulses_on = 1'b1;
    wait_cycles(3000);
    stop_pulses();
    check_simple_events(1'b1);
    reg_write(10'(TOP_SCRATCH), 32'hA5A5_0001);
    reg_write(slice_addr(1, 'h02), 32'd20);

    pulses_on = 1'b1;
    wait_cycles(500 + random_below(300));
    pulse_core_reset();
    forget_simple_events();
    pulses_on = 1'b0;
    traffic_lanes = 8'hFE;

    // refused during initialization
    ring_access(1'b0, 10'(TOP_ID), '0, value, error);
    if (!error)
      fail("read of ID during core initialization was answered without error");

    // first cycle after initialization
    target = core_release_edge + INIT_CYCLES;
    directed_pulse(0, target);
    wait_until_cycle(target - 40);
    first_good = 0;
    while (cycle < target + 400) begin
      ring_access(1'b0, 10'(TOP_ID), '0, value, error);
      if (!error) begin
        if (value !== ID_VALUE)
          fail($sformatf("ID reads %08h after the core reset", value));
        first_good = 1;
        break;
      end
      // The ring side learns of the end of initialization through a synchronizer, so a request is
      // allowed three ring cycles after the first cycle before a refusal counts.
      if (own_sent_cycle > target + 16)
        fail("core register access refused after initialization");
    end
    if (!first_good)
      fail("no core register access answered after the core reset");
    reg_expect(10'(TOP_SCRATCH), 32'h0, '1);
    reg_expect(slice_addr(1, 'h02), 32'd16, '1);
    wait_cycles(400);
    check_simple_events(1'b1);
    traffic_lanes = 8'hFF;
    pulses_on = 1'b1;
    wait_cycles(2000);
    stop_pulses();
    check_simple_events(1'b1);
    traffic_on = 1'b0;
  endtask

  // ring reset in mid-traffic
  task automatic ring_reset_in_traffic();
    longint first_edge;
    logic [31:0] value;
    logic [47:0] packet;

    pass_percent = 30;
    traffic_on = 1'b1;
    pulses_on = 1'b1;
    reg_write(10'(TOP_SCRATCH), 32'h1234_5678);
    wait_cycles(1000 + random_below(200));
    pass_percent = 0;
    assert_ring_reset();
    wait_ring_cycles(RING_RESET_CYCLES);
    release_ring_reset(first_edge);
    // first packet taken at the fourth edge
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      packet = ring_packet(1'b1, 1'b0, 1'b0, edge_number, 10'(edge_number), 32'hFEED_0000 + 32'(edge_number));
      ring_directed.push_back('{first_edge + edge_number - 1, packet, edge_number < 4 ? RING_LOST : RING_PASS});
    end
    ring_ready_after_release(first_edge);
    wait_ring_cycles(8);
    reg_expect(10'(TOP_SCRATCH), 32'h1234_5678, '1);
    pass_percent = 30;
    wait_cycles(2000);
    stop_pulses();
    check_simple_events(1'b1);

    // request at the fourth edge
    pass_percent = 0;
    wait_ring_cycles(4);
    assert_ring_reset();
    wait_ring_cycles(RING_RESET_CYCLES);
    release_ring_reset(first_edge);
    ring_directed.push_back('{first_edge + 2, ring_packet(1'b0, 1'b1, 1'b0, NODE, 10'(TOP_SCRATCH), 32'hDEAD_0003),
                              RING_LOST});
    begin
      bit error;
      ring_access(1'b0, 10'(TOP_ID), '0, value, error);
      if (error || value !== ID_VALUE)
        fail($sformatf("read at the fourth edge after the ring reset: error %0d data %08h", error, value));
      if (own_sent_rcycle != first_edge + 3)
        fail("the bench did not send its request at the fourth edge");
    end
    reg_expect(10'(TOP_SCRATCH), 32'h1234_5678, '1);
    traffic_on = 1'b0;
    pulses_on = 1'b0;
  endtask

  // core reset swept over a ring-to-core transfer
  // A core reset while every slice holds a report that the stalled port cannot take. No partition
  // port may complete a transfer in reset (checked at the merge), and no report may follow it.
  task automatic core_reset_reports_stalled();
    ready_mode = READY_STALL;
    traffic_on = 1'b1;
    pulses_on = 1'b1;
    wait_cycles(1500);
    pulse_core_reset();
    forget_simple_events();
    pulses_on = 1'b0;
    traffic_on = 1'b0;
    ready_mode = READY_ALWAYS;
    wait_initialized();
    wait_cycles(400);
    check_simple_events(1'b0);
  endtask

  task automatic core_reset_sweep();
    logic [31:0] value;
    bit error;
    bit write;
    int answered;
    int refused;

    answered = 0;
    refused = 0;
    for (int offset = 0; offset < 64; offset++) begin
      write = offset % 2 == 1;
      fork
        begin
          ring_access(write, write ? 10'(TOP_SCRATCH) : 10'(TOP_ID), 32'h5A00_0000 + 32'(offset), value, error);
          if (!error && !write && value !== ID_VALUE)
            fail($sformatf("read answered with %08h while the core reset hit at offset %0d", value, offset));
          if (error)
            refused++;
          else
            answered++;
        end
        begin
          while (!own_outstanding)
            @(negedge core_clk);
          wait_cycles(offset);
          pulse_core_reset();
        end
      join
      wait_initialized();
      wait_cycles(8);
      reg_expect(10'(TOP_SCRATCH), 32'h0, '1);
      reg_expect(10'(TOP_ID), ID_VALUE, '1);
    end
    $display("core reset sweep: %0d accesses answered, %0d refused", answered, refused);
    if (refused == 0)
      fail("no access was refused while the core reset hit it");
  endtask

  // access while the core reset is held
  task automatic core_reset_held();
    logic [31:0] value;
    bit error;
    assert_core_reset();
    ring_access(1'b0, 10'(TOP_ID), '0, value, error);
    if (!error)
      fail("read of ID answered while the core reset was asserted");
    release_core_reset();
    wait_initialized();
    reg_expect(10'(TOP_ID), ID_VALUE, '1);
  endtask

  // core reset while a lane is in wait-low
  // Lane 1 is ended by force at a MAX_WIDTH of 2 and held above its trailing threshold through the
  // reset, so a lane that left the reset in wait-low would miss the pulse at the first sample.
  task automatic core_reset_in_wait_low();
    drive_item_t item;
    longint first;

    reg_write(slice_addr(0, 'h03), 32'd2);
    item.kind = STIM_SAMPLE;
    item.lane = 1;
    item.i = PULSE_I;
    item.q = 0;
    first = cycle + 8;
    for (int n = 0; n < 4; n++) begin
      item.at = first + 27 * n;
      schedule_drive(item);
    end
    wait_until_cycle(first + 27 * 3 + 10);
    pulse_core_reset();
    forget_simple_events();

    directed_pulse(1, core_release_edge + INIT_CYCLES);
    wait_until_cycle(core_release_edge + INIT_CYCLES + 27 * (PULSE_WIDTH + 1));
    check_simple_events(1'b1);
  endtask

  // bins held at 0xFFFF
  // Lane 0 pulses every 8 cycles and bins are 16 cycles wide, so the intervals of 32 and 40 cycles
  // both land in bin 2, the low half of a word in bank 2, and take it past 65535 in 260,000 cycles.
  task automatic bin_saturation();
    localparam int SPACING = 8;
    localparam int EVENTS = 32832;
    drive_item_t item;
    longint first;
    int reported;
    int expected[256];
    int bin;
    logic [31:0] value;

    pulse_core_reset();
    forget_simple_events();
    wait_initialized();
    watchdog_cycles = cycle + longint'(SPACING * EVENTS) + 20_000;
    reg_write(slice_addr(0, SLICE_BIN_SHIFT), 32'd4);

    item.kind = STIM_SAMPLE;
    item.lane = 0;
    item.q = 0;
    first = cycle + 16;
    reported = 0;
    for (int n = 0; n < EVENTS; n++) begin
      wait_until_cycle(first + longint'(SPACING * n) - 2);
      item.at = first + longint'(SPACING * n);
      item.i = PULSE_I;
      schedule_drive(item);
      item.at += SPACING / 2;
      item.i = 3;
      schedule_drive(item);
      if (rx_size(0) >= 1024) begin
        reported += rx_size(0);
        rx_clear(0);
      end
    end
    wait_cycles(400);
    reported += rx_size(0);
    rx_clear(0);
    if (reported != EVENTS)
      fail($sformatf("slice 0 reported %0d of %0d pulses of the saturation train", reported, EVENTS));

    for (int b = 0; b < 256; b++)
      expected[b] = 0;
    for (int k = 1; k <= depth; k++) begin
      bin = SPACING * k >> 4;
      expected[bin] += EVENTS - k;
    end
    for (int b = 0; b <= SPACING * depth >> 4; b++) begin
      if (expected[b] > 65535)
        expected[b] = 65535;
      reg_write(slice_addr(0, SLICE_HIST_ADDR), 32'(b));
      reg_read(slice_addr(0, SLICE_HIST_DATA), value);
      if (value[15:0] !== 16'(expected[b]))
        fail($sformatf("slice 0 slot 0 bin %0d holds %0d after the saturation train, expected %0d", b,
                       value[15:0], expected[b]));
    end
  endtask

  // A HIST_DATA read while binning keeps its bank busy. Both lanes of slice 0 close a width-1 pulse
  // every spacing cycles, and every interval maps to bank 0, which then needs more port cycles than
  // it has. The read must be answered within a bound that does not depend on the traffic.
  task automatic hist_read_in_traffic();
    localparam int TRAFFIC_CYCLES = 3000;
    localparam int WAIT_BOUND_RING_CYCLES = 16;
    int spacing;
    int shift;
    int bin;
    bit binning_traffic;
    bit error;
    longint first;
    longint start;
    longint idle_wait;
    longint busy_wait;
    logic [31:0] busy_value;
    logic [31:0] final_value;

    spacing = depth <= 8 ? 8 : depth <= 16 ? 32 : 64;
    shift = spacing == 8 ? 1 : spacing == 32 ? 2 : 3;
    bin = spacing >> shift;

    pulse_core_reset();
    forget_simple_events();
    wait_initialized();
    reg_write(slice_addr(0, SLICE_BIN_SHIFT), 32'(shift));
    reg_write(slice_addr(0, SLICE_HIST_ADDR), 32'(bin));

    start = rcycle;
    reg_read(slice_addr(0, SLICE_HIST_DATA), busy_value);
    idle_wait = rcycle - start;

    watchdog_cycles = cycle + longint'(TRAFFIC_CYCLES) + 50_000;
    first = cycle + 16;
    binning_traffic = 1'b1;
    fork
      begin
        drive_item_t item;
        item.kind = STIM_SAMPLE;
        item.q = 0;
        for (int n = 0; binning_traffic; n++) begin
          wait_until_cycle(first + longint'(spacing * n) - 2);
          for (int lane = 0; lane < 2; lane++) begin
            item.lane = lane;
            item.at = first + longint'(spacing * n + 2 * lane);
            item.i = PULSE_I;
            schedule_drive(item);
            item.at += spacing / 2;
            item.i = 1;
            schedule_drive(item);
          end
          if (rx_size(0) >= 1024)
            rx_clear(0);
        end
      end
      begin
        wait_until_cycle(first + TRAFFIC_CYCLES);
        start = rcycle;
        ring_access(1'b0, slice_addr(0, SLICE_HIST_DATA), '0, busy_value, error);
        busy_wait = rcycle - start;
        wait_cycles(200);
        binning_traffic = 1'b0;
      end
    join

    wait_cycles(8000);
    rx_clear(0);
    reg_read(slice_addr(0, SLICE_HIST_DATA), final_value);
    $display("HIST_DATA read of bin %0d: %0d ring cycles idle, %0d with binning traffic", bin, idle_wait,
             busy_wait);
    if (error)
      fail("the HIST_DATA read with binning traffic got no response or an error");
    else if (busy_wait > idle_wait + WAIT_BOUND_RING_CYCLES)
      fail($sformatf("the HIST_DATA read with binning traffic took %0d ring cycles, %0d when idle", busy_wait,
                     idle_wait));
    if (!error && (busy_value[15:0] == 16'd0 || busy_value[15:0] > final_value[15:0]))
      fail($sformatf("bin %0d read %0d during the traffic and %0d after it", bin, busy_value[15:0],
                     final_value[15:0]));
  endtask

  // ring reset swept over a ring-to-core transfer
  task automatic ring_reset_sweep();
    logic [31:0] value;
    bit error;
    longint first_edge;
    logic [31:0] written;

    for (int offset = 0; offset < 64; offset++) begin
      written = 32'hC000_0000 + 32'(offset);
      reg_write(10'(TOP_SCRATCH), 32'h0);
      fork
        begin
          ring_access(1'b1, 10'(TOP_SCRATCH), written, value, error);
        end
        begin
          while (!own_outstanding)
            @(negedge core_clk);
          wait_cycles(offset);
          assert_ring_reset();
        end
      join
      wait_ring_cycles(RING_RESET_CYCLES);
      release_ring_reset(first_edge);
      ring_ready_after_release(first_edge);
      ring_access(1'b0, 10'(TOP_SCRATCH), '0, value, error);
      if (error)
        fail($sformatf("read after the ring reset at offset %0d refused", offset));
      else if (value !== 32'h0 && value !== written)
        fail($sformatf("SCRATCH reads %08h after a ring reset during its write of %08h", value, written));
      reg_expect(10'(TOP_ID), ID_VALUE, '1);
    end
  endtask

  // both resets together, released in either order
  task automatic both_resets();
    longint first_edge;
    logic [31:0] value;
    bit error;

    traffic_on = 1'b1;
    pass_percent = 20;
    for (int round = 0; round < 2; round++) begin
      pulses_on = 1'b1;
      wait_cycles(1500);
      stop_pulses();
      check_simple_events(1'b1);
      reg_write(10'(TOP_SCRATCH), 32'h0BAD_F00D);
      pulses_on = 1'b1;
      wait_cycles(300 + random_below(100));
      pass_percent = 0;
      fork
        assert_core_reset();
        assert_ring_reset();
      join
      forget_simple_events();
      pulses_on = 1'b0;
      wait_ring_cycles(RING_RESET_CYCLES + 1);
      if (round == 0) begin
        release_ring_reset(first_edge);
        wait_cycles(7);
        release_core_reset();
      end else begin
        release_core_reset();
        wait_cycles(13);
        release_ring_reset(first_edge);
      end
      traffic_lanes = 8'hF7;
      ring_ready_after_release(first_edge);
      ring_access(1'b0, 10'(TOP_ID), '0, value, error);
      if (!error && own_sent_cycle < core_release_edge + INIT_CYCLES - 20)
        fail("an access was answered before the core initialization could have ended");
      wait_initialized();
      directed_pulse(3, cycle + 2);
      wait_cycles(140);
      traffic_lanes = 8'hFF;
      reg_expect(10'(TOP_ID), ID_VALUE, '1);
      reg_expect(10'(TOP_SCRATCH), 32'h0, '1);
      pass_percent = 20;
      wait_cycles(200);
      check_simple_events(1'b1);
    end
    traffic_on = 1'b0;
  endtask

  // classifier dwells
  localparam int CLS_CTRL = 'h00;
  localparam int CLS_NUM_POS = 'h01;
  localparam int CLS_DWELL_CYCLES = 'h02;
  localparam int CLS_MANUAL = 'h07;
  localparam int CLS_STATUS = 'h43;

  function automatic logic [9:0] plan_addr(int position, int half);
    return 10'(6 * 128 + 2 * position + half);
  endfunction

  task automatic cls_wait_idle();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(cls_addr(CLS_STATUS), value);
      tries++;
    end while (value[1] && tries < 200);
    if (value[1])
      fail("classifier STATUS.busy stays 1");
  endtask

  // A fe_retune_done 3 cycles before fe_retune_valid reaches the pins starts the dwell, so the retune
  // after it comes sooner by those 3 cycles and the bench's retune delay, not by DWELL_CYCLES.
  task automatic early_done_dwell();
    int first;
    longint gap;
    longint expected;

    reg_write(plan_addr(0, 0), 32'h0100_0100);
    reg_write(plan_addr(0, 1), 32'h0100_0100);
    reg_write(cls_addr(CLS_NUM_POS), 32'd1);
    reg_write(cls_addr(CLS_DWELL_CYCLES), 32'd1000);
    first = retune_count;
    reg_write(cls_addr(CLS_CTRL), 32'd1);

    while (retune_count < first + 3)
      @(negedge core_clk);
    gap = retune_cycle[first + 2] - retune_cycle[first + 1];
    if (retune_cycle[first + 1] - retune_cycle[first] != gap)
      fail($sformatf("idle dwells %0d and %0d cycles apart", retune_cycle[first + 1] - retune_cycle[first], gap));
    spurious_done_at = retune_cycle[first + 2] + gap - 3;

    while (retune_count < first + 5)
      @(negedge core_clk);
    reg_write(cls_addr(CLS_CTRL), 32'd0);
    if (retune_cycle[first + 3] - retune_cycle[first + 2] != gap)
      fail($sformatf("retune came %0d cycles after the last, expected %0d",
                     retune_cycle[first + 3] - retune_cycle[first + 2], gap));
    expected = gap - longint'(retune_delay) - 3;
    if (retune_cycle[first + 4] - retune_cycle[first + 3] != expected)
      fail($sformatf("dwell started 3 cycles before its retune ended after %0d cycles, expected %0d",
                     retune_cycle[first + 4] - retune_cycle[first + 3], expected));
    cls_wait_idle();
  endtask

  // an event lost to a full backlog stays out of its lane's registers
  // A readout holds binning while eight events fill the backlog and a ninth, on lane 1, is lost. The
  // last of the eight is lane 0's, and lane 1 then bins again with no reload between, so no interval
  // to the lost event may be binned.
  task automatic backlog_lost_event();
    localparam int HOLD_LEAD = 35;
    drive_item_t item;
    longint first;
    longint lost_ts;
    longint next_ts;
    logic [31:0] value;

    pulse_core_reset();
    forget_simple_events();
    wait_initialized();
    reg_write(slice_addr(0, SLICE_BIN_SHIFT), 32'd3);

    item.kind = STIM_SAMPLE;
    item.q = 0;

    // six events ahead, so that the eighth held one sits in backlog entry 5
    first = cycle + 16;
    for (int n = 0; n < 6; n++) begin
      item.lane = 1 - n % 2;
      item.at = first + 8 * n;
      item.i = PULSE_I;
      schedule_drive(item);
      item.at += 4;
      item.i = 3;
      schedule_drive(item);
    end
    wait_until_cycle(first + 1400);

    fork
      reg_write(cls_addr(CLS_MANUAL), 32'h100);
    join_none
    while (!own_outstanding)
      @(negedge core_clk);
    // The first readout holds binning from 29 cycles after the MANUAL write leaves the bench, for 65
    // cycles, and these events reach the queue 10 to 43 cycles after HOLD_LEAD.
    first = own_sent_cycle + HOLD_LEAD;
    for (int n = 0; n < 9; n++) begin
      item.lane = n == 8 ? 1 : 1 - n % 2;
      item.at = first + 4 * n;
      item.i = PULSE_I;
      schedule_drive(item);
      item.at += 4;
      item.i = 3;
      schedule_drive(item);
    end
    lost_ts = first + 32;
    next_ts = lost_ts + 800;
    item.lane = 1;
    item.at = next_ts;
    item.i = PULSE_I;
    schedule_drive(item);
    item.at += 4;
    item.i = 3;
    schedule_drive(item);
    wait_until_cycle(next_ts + 200);
    cls_wait_idle();

    reg_read(slice_addr(0, SLICE_BIN_LOST), value);
    if (value[15:0] != 16'd1)
      fail($sformatf("BIN_LOST of slice 0 is %0d after nine events behind the readout, expected 1", value[15:0]));
    reg_write(slice_addr(0, SLICE_HIST_ADDR), 32'h100 + 32'((next_ts - lost_ts) >> 3));
    reg_read(slice_addr(0, SLICE_HIST_DATA), value);
    if (value[15:0] != 16'd0)
      fail($sformatf("slot 1 bin %0d holds %0d, an interval to the event lost in the backlog",
                     (next_ts - lost_ts) >> 3, value[15:0]));
    reg_write(slice_addr(0, SLICE_HIST_ADDR), 32'h100 + 32'((next_ts - lost_ts + 8) >> 3));
    reg_read(slice_addr(0, SLICE_HIST_DATA), value);
    if (value[15:0] != 16'd1)
      fail($sformatf("slot 1 bin %0d holds %0d, expected the one interval to the last binned lane 1 event",
                     (next_ts - lost_ts + 8) >> 3, value[15:0]));
    forget_simple_events();
  endtask

  // pass-through and requests during an access
  task automatic ring_protocol();
    logic [31:0] value;
    bit error;
    pass_percent = 40;
    for (int n = 0; n < 6; n++)
      reg_write(10'(TOP_SCRATCH), random32());
    pass_percent = 0;
    wait_ring_cycles(4);
    fork
      ring_access(1'b0, 10'(TOP_ID), '0, value, error);
      begin
        while (!own_outstanding)
          @(negedge ring_clk);
        ring_directed.push_back('{rcycle + 1, ring_packet(1'b0, 1'b1, 1'b0, NODE, 10'(TOP_SCRATCH), 32'h0),
                                  RING_ERROR_IN_PLACE});
        ring_directed.push_back('{rcycle + 2, ring_packet(1'b0, 1'b0, 1'b0, NODE, 10'(TOP_ID), 32'h0),
                                  RING_ERROR_IN_PLACE});
        ring_directed.push_back('{rcycle + 3, ring_packet(1'b1, 1'b0, 1'b1, NODE, 10'(TOP_ID), 32'h1),
                                  RING_PASS});
      end
    join
    if (error || value !== ID_VALUE)
      fail($sformatf("read of ID with requests behind it: error %0d data %08h", error, value));
    reg_expect(10'(TOP_SCRATCH), 32'h0, 32'h0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    watchdog_cycles = 500_000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    show_reads = $test$plusargs("show_reads");

    start_up();
    read_depth();

    case (test_name)
      "reset_core": begin
        core_reset_in_traffic();
        core_reset_reports_stalled();
        core_reset_in_wait_low();
        core_reset_held();
        core_reset_sweep();
      end
      "reset_ring": begin
        ring_protocol();
        ring_reset_in_traffic();
        ring_reset_sweep();
        early_done_dwell();
      end
      "reset_both": both_resets();
      default: begin
        print_accept = test_name == "workload";
        scramble_idle = test_name != "workload";
        load_case(test_name);
        run_script();
        if (test_name == "binning") begin
          bin_saturation();
          hist_read_in_traffic();
        end
        if (test_name == "readout")
          backlog_lost_event();
      end
    endcase

    wait_cycles(50);
    finish_run();
  end

endmodule
