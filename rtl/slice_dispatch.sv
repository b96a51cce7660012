module slice_dispatch #(
  parameter int LOOKBACK_DEPTH = 16
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  input  logic                           lb_valid,
  output logic                           lb_ready,
  input  logic [2:0]                     lb_slot,
  input  logic [LOOKBACK_DEPTH-1:0][7:0] lb_bin,
  input  logic [LOOKBACK_DEPTH-1:0]      lb_hit,

  output logic [1:0]                     dispatch_free,
  output logic                           dispatch_empty,

  output logic [3:0]                     inc_valid,
  input  logic [3:0]                     inc_ready,
  output logic [3:0][7:0]                inc_addr,
  output logic [3:0]                     inc_half,

  input  logic                           perf_clear,
  output logic [15:0]                    perf_bin_drain
);

  localparam int DEPTH = LOOKBACK_DEPTH;

  logic [2:0]            buffer_slot    [2];
  logic [DEPTH-1:0]      taken          [2];
  logic [3:0]            pending        [2];
  logic [3:0][DEPTH-1:0] first          [2];
  logic [3:0][5:0]       first_bin      [2];
  logic [7:0]            drain_count    [2];
  logic [1:0]            buffer_busy;
  logic [1:0]            buffer_done;
  logic [1:0]            buffer_load;
  logic                  head;

  logic [3:0]            select;
  logic [3:0]            take;
  logic [7:0]            drain_max;
  logic [7:0]            drain_floor;
  logic [7:0]            drain_first;
  logic [7:0]            drain_next;

  // event buffers
  assign lb_ready       = !(buffer_busy[0] && buffer_busy[1]);
  assign dispatch_empty = !buffer_busy[0] && !buffer_busy[1];
  assign dispatch_free  = {1'b0, !buffer_busy[0]} + {1'b0, !buffer_busy[1]};

  assign buffer_load[0] = lb_valid && !buffer_busy[0];
  assign buffer_load[1] = lb_valid && buffer_busy[0] && !buffer_busy[1];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic                  buffer_clk;
    logic [DEPTH-1:0][7:0] bin_q;
    logic [2:0]            slot_q;
    logic [DEPTH-1:0]      hit_q;
    logic [DEPTH-1:0]      hit_next;
    logic                  busy_q;
    logic                  was_busy_q;
    logic [7:0]            count_q;

    dfs_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (buffer_load[buffer]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      bin_q  <= lb_bin;
      slot_q <= lb_slot;
    end

    assign hit_next = buffer_load[buffer] ? lb_hit : hit_q & ~taken[buffer];

    // The busy flag is kept in a flop beside the hit bits, so the
    // look-back credit check starts from a register.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        hit_q      <= '0;
        busy_q     <= 1'b0;
        was_busy_q <= 1'b0;
      end else begin
        hit_q      <= hit_next;
        busy_q     <= |hit_next;
        was_busy_q <= busy_q;
      end
    end

    // drain time
    always_ff @(posedge core_clk) begin
      if (buffer_load[buffer])
        count_q <= 8'd1;
      else if (count_q != 8'hFF)
        count_q <= count_q + 8'd1;
    end

    assign buffer_slot[buffer] = slot_q;
    assign buffer_busy[buffer] = busy_q;
    assign buffer_done[buffer] = was_busy_q && !busy_q;
    assign drain_count[buffer] = count_q;

    // lowest pending entry of each bank
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [DEPTH-1:0]      candidate;
      logic [DEPTH-1:0]      lowest;
      logic [5:0][DEPTH-1:0] bin_column;

      for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        assign candidate[entry] = hit_q[entry] && bin_q[entry][1:0] == 2'(bank);
        for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bit
          assign bin_column[bit_index][entry] = lowest[entry] && bin_q[entry][bit_index + 2];
        end
      end

      for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bin
        assign first_bin[buffer][bank][bit_index] = |bin_column[bit_index];
      end

      assign lowest                = candidate & (~candidate + 1'b1);
      assign first[buffer][bank]   = lowest;
      assign pending[buffer][bank] = |candidate;
    end

    assign taken[buffer] = (take[0] && select[0] == 1'(buffer) ? first[buffer][0] : '0)
                         | (take[1] && select[1] == 1'(buffer) ? first[buffer][1] : '0)
                         | (take[2] && select[2] == 1'(buffer) ? first[buffer][2] : '0)
                         | (take[3] && select[3] == 1'(buffer) ? first[buffer][3] : '0);
  end

  // Each bank serves the older event first, so the older buffer frees as
  // early as possible.
  for (genvar bank = 0; bank < 4; bank++) begin : g_select
    logic [5:0] bin_selected;

    assign select[bank]    = head ? pending[1][bank] : !pending[0][bank];
    assign bin_selected    = select[bank] ? first_bin[1][bank] : first_bin[0][bank];
    assign inc_valid[bank] = pending[0][bank] || pending[1][bank];
    assign inc_addr[bank]  = {select[bank] ? buffer_slot[1] : buffer_slot[0], bin_selected[5:1]};
    assign inc_half[bank]  = bin_selected[0];
    assign take[bank]      = inc_valid[bank] && inc_ready[bank];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      head <= 1'b0;
    else if (buffer_load[0])
      head <= buffer_busy[1];
    else if (buffer_load[1])
      head <= 1'b0;
  end

  // largest drain time
  assign drain_floor = perf_clear ? 8'd0 : drain_max;
  assign drain_first = buffer_done[0] && drain_count[0] > drain_floor ? drain_count[0] : drain_floor;
  assign drain_next  = buffer_done[1] && drain_count[1] > drain_first ? drain_count[1] : drain_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      drain_max <= 8'd0;
    else
      drain_max <= drain_next;
  end

  assign perf_bin_drain = {8'd0, drain_max};

endmodule
