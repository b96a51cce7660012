module dfs_slice #(
  parameter int LOOKBACK_DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  slice_index,

  input  logic [1:0]  smp_valid,
  input  logic [23:0] smp_i,
  input  logic [23:0] smp_q,
  input  logic        smp_retune_start,
  input  logic        smp_retune_done,
  input  logic [31:0] ts_value,
  input  logic        txb_blank,
  input  logic        dwell_valid,
  input  logic [5:0]  dwell_slot,
  output logic [1:0]  agc_hold,

  input  logic        hist_req_valid,
  input  logic [2:0]  hist_req_slot,
  input  logic        hist_req_clear,
  output logic        hist_req_ready,
  output logic        hist_rsp_valid,
  output logic [63:0] hist_rsp_data,
  output logic        hist_rsp_last,

  output logic        evt_valid,
  output logic [15:0] evt_data,
  input  logic        evt_ready,

  input  logic        cfg_in_valid,
  input  logic        cfg_in_write,
  input  logic [9:0]  cfg_in_addr,
  input  logic [31:0] cfg_in_wdata,
  input  logic [31:0] cfg_in_rdata,
  input  logic        cfg_in_hit,
  output logic        cfg_out_valid,
  output logic        cfg_out_write,
  output logic [9:0]  cfg_out_addr,
  output logic [31:0] cfg_out_wdata,
  output logic [31:0] cfg_out_rdata,
  output logic        cfg_out_hit,

  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int DEPTH = LOOKBACK_DEPTH;

  // reset
  // The partition reset is registered once here and used synchronously
  // everywhere below, the pin registers included.
  logic core_rst_n_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  // input pins
  logic [1:0]  slice_index_q;
  logic [1:0]  smp_valid_q;
  logic [23:0] smp_i_q;
  logic [23:0] smp_q_q;
  logic        smp_retune_start_q;
  logic        smp_retune_done_q;
  logic [31:0] ts_value_q;
  logic        txb_blank_q;
  logic        dwell_valid_q;
  logic [5:0]  dwell_slot_q;
  logic        hist_req_valid_q;
  logic [2:0]  hist_req_slot_q;
  logic        hist_req_clear_q;
  logic        cfg_in_valid_q;
  logic        cfg_in_write_q;
  logic [9:0]  cfg_in_addr_q;
  logic [31:0] cfg_in_wdata_q;
  logic [31:0] cfg_in_rdata_q;
  logic        cfg_in_hit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      smp_valid_q        <= 2'b00;
      smp_retune_start_q <= 1'b0;
      smp_retune_done_q  <= 1'b0;
      dwell_valid_q      <= 1'b0;
      hist_req_valid_q   <= 1'b0;
      cfg_in_valid_q     <= 1'b0;
    end else begin
      smp_valid_q        <= smp_valid;
      smp_retune_start_q <= smp_retune_start;
      smp_retune_done_q  <= smp_retune_done;
      dwell_valid_q      <= dwell_valid;
      hist_req_valid_q   <= hist_req_valid;
      cfg_in_valid_q     <= cfg_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_index_q    <= slice_index;
    smp_i_q          <= smp_i;
    smp_q_q          <= smp_q;
    ts_value_q       <= ts_value;
    txb_blank_q      <= txb_blank;
    dwell_slot_q     <= dwell_slot;
    hist_req_slot_q  <= hist_req_slot;
    hist_req_clear_q <= hist_req_clear;
    cfg_in_write_q   <= cfg_in_write;
    cfg_in_addr_q    <= cfg_in_addr;
    cfg_in_wdata_q   <= cfg_in_wdata;
    cfg_in_rdata_q   <= cfg_in_rdata;
    cfg_in_hit_q     <= cfg_in_hit;
  end

  // incoming slots
  // dwell_valid can reach the pins in the same cycle as the retune marker,
  // so the slots just captured bypass the holding register.
  logic [5:0] dwell_hold;
  logic [5:0] next_slots;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q)
      dwell_hold <= 6'd0;
    else if (dwell_valid_q)
      dwell_hold <= dwell_slot_q;
  end

  assign next_slots = dwell_valid_q ? dwell_slot_q : dwell_hold;

  // registers
  logic             cfg_out_valid_d;
  logic             cfg_out_write_d;
  logic [9:0]       cfg_out_addr_d;
  logic [31:0]      cfg_out_wdata_d;
  logic [31:0]      cfg_out_rdata_d;
  logic             cfg_out_hit_d;

  logic [3:0]       trail_shift;
  logic [3:0]       lead_shift;
  logic [3:0]       floor_shift;
  logic [23:0]      floor_min;
  logic [11:0]      max_width;
  logic [11:0]      settle;
  logic [23:0]      floor_init;
  logic [23:0]      bin_base;
  logic [3:0]       bin_shift;
  logic [31:0]      expire_age;

  logic             init_done;
  logic             readout_busy;
  logic             bin_backlog;
  logic             evt_drop;
  logic             bin_lost;

  logic [15:0]      perf_bin_lat;
  logic [15:0]      perf_bin_drain;
  logic [15:0]      perf_accept;
  logic [15:0]      perf_rd_start;
  logic [15:0]      perf_rd_cycles;
  logic             perf_bin_lat_clear;
  logic             perf_bin_drain_clear;
  logic             perf_accept_clear;
  logic             perf_rd_start_clear;
  logic             perf_rd_cycles_clear;

  logic             dbg_req;
  logic [2:0]       dbg_slot;
  logic [7:0]       dbg_bin;
  logic             dbg_ack;
  logic [15:0]      dbg_data;

  logic [7:0][23:0] floor_rd0;
  logic [7:0][23:0] floor_rd1;
  logic [7:0][5:0]  slot_count;
  logic [7:0][4:0]  slot_wptr;

  slice_regs #(
    .LOOKBACK_DEPTH (DEPTH)
  ) u_regs (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n_q),
    .scan_en              (scan_en),
    .slice_index          (slice_index_q),
    .cfg_in_valid         (cfg_in_valid_q),
    .cfg_in_write         (cfg_in_write_q),
    .cfg_in_addr          (cfg_in_addr_q),
    .cfg_in_wdata         (cfg_in_wdata_q),
    .cfg_in_rdata         (cfg_in_rdata_q),
    .cfg_in_hit           (cfg_in_hit_q),
    .cfg_out_valid        (cfg_out_valid_d),
    .cfg_out_write        (cfg_out_write_d),
    .cfg_out_addr         (cfg_out_addr_d),
    .cfg_out_wdata        (cfg_out_wdata_d),
    .cfg_out_rdata        (cfg_out_rdata_d),
    .cfg_out_hit          (cfg_out_hit_d),
    .trail_shift          (trail_shift),
    .lead_shift           (lead_shift),
    .floor_shift          (floor_shift),
    .floor_min            (floor_min),
    .max_width            (max_width),
    .settle               (settle),
    .floor_init           (floor_init),
    .bin_base             (bin_base),
    .bin_shift            (bin_shift),
    .expire_age           (expire_age),
    .init_done            (init_done),
    .readout_busy         (readout_busy),
    .bin_backlog          (bin_backlog),
    .evt_drop             (evt_drop),
    .bin_lost             (bin_lost),
    .perf_bin_lat         (perf_bin_lat),
    .perf_bin_drain       (perf_bin_drain),
    .perf_accept          (perf_accept),
    .perf_rd_start        (perf_rd_start),
    .perf_rd_cycles       (perf_rd_cycles),
    .perf_bin_lat_clear   (perf_bin_lat_clear),
    .perf_bin_drain_clear (perf_bin_drain_clear),
    .perf_accept_clear    (perf_accept_clear),
    .perf_rd_start_clear  (perf_rd_start_clear),
    .perf_rd_cycles_clear (perf_rd_cycles_clear),
    .dbg_req              (dbg_req),
    .dbg_slot             (dbg_slot),
    .dbg_bin              (dbg_bin),
    .dbg_ack              (dbg_ack),
    .dbg_data             (dbg_data),
    .floor_rd0            (floor_rd0),
    .floor_rd1            (floor_rd1),
    .slot_count           (slot_count),
    .slot_wptr            (slot_wptr)
  );

  // detection
  logic        detect0_valid;
  logic [63:0] detect0_word;
  logic        detect1_valid;
  logic [63:0] detect1_word;
  logic [1:0]  agc_hold_d;

  slice_detect u_detect0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .scan_en      (scan_en),
    .sample_valid (smp_valid_q[0]),
    .sample_i     (smp_i_q[11:0]),
    .sample_q     (smp_q_q[11:0]),
    .sample_blank (txb_blank_q),
    .sample_ts    (ts_value_q),
    .retune_start (smp_retune_start_q),
    .retune_done  (smp_retune_done_q),
    .next_slot    (next_slots[2:0]),
    .trail_shift  (trail_shift),
    .lead_shift   (lead_shift),
    .floor_shift  (floor_shift),
    .floor_min    (floor_min),
    .max_width    (max_width),
    .settle       (settle),
    .floor_init   (floor_init),
    .init_done    (init_done),
    .evt_valid    (detect0_valid),
    .evt_word     (detect0_word),
    .agc_hold     (agc_hold_d[0]),
    .floor_rd     (floor_rd0),
    .cur_slot     ()
  );

  slice_detect #(
    .RESET_SLOT (3'd1)
  ) u_detect1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .scan_en      (scan_en),
    .sample_valid (smp_valid_q[1]),
    .sample_i     (smp_i_q[23:12]),
    .sample_q     (smp_q_q[23:12]),
    .sample_blank (txb_blank_q),
    .sample_ts    (ts_value_q),
    .retune_start (smp_retune_start_q),
    .retune_done  (smp_retune_done_q),
    .next_slot    (next_slots[5:3]),
    .trail_shift  (trail_shift),
    .lead_shift   (lead_shift),
    .floor_shift  (floor_shift),
    .floor_min    (floor_min),
    .max_width    (max_width),
    .settle       (settle),
    .floor_init   (floor_init),
    .init_done    (init_done),
    .evt_valid    (detect1_valid),
    .evt_word     (detect1_word),
    .agc_hold     (agc_hold_d[1]),
    .floor_rd     (floor_rd1),
    .cur_slot     ()
  );

  // queue
  logic        hold_binning;
  logic        bin_valid;
  logic        bin_ready;
  logic [1:0]  bin_kind;
  logic        bin_lane;
  logic [2:0]  bin_slot;
  logic [31:0] bin_ts;
  logic        report_valid;
  logic [15:0] report_data;
  logic        report_ready;

  slice_event_queue #(
    .LOOKBACK_DEPTH (DEPTH)
  ) u_queue (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_q),
    .scan_en       (scan_en),
    .detect0_valid (detect0_valid),
    .detect0_word  (detect0_word),
    .detect1_valid (detect1_valid),
    .detect1_word  (detect1_word),
    .ts_now        (ts_value_q),
    .expire_age    (expire_age),
    .hold_binning  (hold_binning),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_kind      (bin_kind),
    .bin_lane      (bin_lane),
    .bin_slot      (bin_slot),
    .bin_ts        (bin_ts),
    .bin_backlog   (bin_backlog),
    .evt_valid     (report_valid),
    .evt_data      (report_data),
    .evt_ready     (report_ready),
    .evt_drop      (evt_drop),
    .bin_lost      (bin_lost),
    .perf_clear    (perf_accept_clear),
    .perf_accept   (perf_accept),
    .slot_count    (slot_count),
    .slot_wptr     (slot_wptr)
  );

  // binning
  logic [1:0]            dispatch_free;
  logic                  dispatch_empty;
  logic                  lb_valid;
  logic                  lb_ready;
  logic [2:0]            lb_slot;
  logic [DEPTH-1:0][7:0] lb_bin;
  logic [DEPTH-1:0]      lb_hit;
  logic                  lb_busy;

  slice_lookback #(
    .LOOKBACK_DEPTH (DEPTH)
  ) u_lookback (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_q),
    .scan_en       (scan_en),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_kind      (bin_kind),
    .bin_lane      (bin_lane),
    .bin_slot      (bin_slot),
    .bin_ts        (bin_ts[25:0]),
    .hold_binning  (hold_binning),
    .ts_now        (ts_value_q[25:0]),
    .expire_age    (expire_age[25:0]),
    .bin_base      (bin_base),
    .bin_shift     (bin_shift),
    .dispatch_free (dispatch_free),
    .lb_valid      (lb_valid),
    .lb_ready      (lb_ready),
    .lb_slot       (lb_slot),
    .lb_bin        (lb_bin),
    .lb_hit        (lb_hit),
    .lb_busy       (lb_busy),
    .perf_clear    (perf_bin_lat_clear),
    .perf_bin_lat  (perf_bin_lat)
  );

  logic [3:0]      inc_valid;
  logic [3:0]      inc_ready;
  logic [3:0][7:0] inc_addr;
  logic [3:0]      inc_half;

  slice_dispatch #(
    .LOOKBACK_DEPTH (DEPTH)
  ) u_dispatch (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_q),
    .scan_en        (scan_en),
    .lb_valid       (lb_valid),
    .lb_ready       (lb_ready),
    .lb_slot        (lb_slot),
    .lb_bin         (lb_bin),
    .lb_hit         (lb_hit),
    .dispatch_free  (dispatch_free),
    .dispatch_empty (dispatch_empty),
    .inc_valid      (inc_valid),
    .inc_ready      (inc_ready),
    .inc_addr       (inc_addr),
    .inc_half       (inc_half),
    .perf_clear     (perf_bin_drain_clear),
    .perf_bin_drain (perf_bin_drain)
  );

  // histogram banks
  logic              rd_valid;
  logic              rd_clear;
  logic [7:0]        rd_addr;
  logic [3:0][31:0]  rd_data;
  logic [3:0]        bank_idle;
  logic [3:0]        bank_init_done;
  logic [3:0]        bank_dbg_req;
  logic [3:0]        bank_dbg_ack;
  logic [3:0][15:0]  bank_dbg_data;

  assign bank_dbg_req[0] = dbg_req && dbg_bin[1:0] == 2'd0;
  assign bank_dbg_req[1] = dbg_req && dbg_bin[1:0] == 2'd1;
  assign bank_dbg_req[2] = dbg_req && dbg_bin[1:0] == 2'd2;
  assign bank_dbg_req[3] = dbg_req && dbg_bin[1:0] == 2'd3;

  slice_hist_bank u_bank0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_q),
    .inc_valid  (inc_valid[0]),
    .inc_ready  (inc_ready[0]),
    .inc_addr   (inc_addr[0]),
    .inc_half   (inc_half[0]),
    .rd_valid   (rd_valid),
    .rd_clear   (rd_clear),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[0]),
    .dbg_req    (bank_dbg_req[0]),
    .dbg_addr   ({dbg_slot, dbg_bin[7:3]}),
    .dbg_half   (dbg_bin[2]),
    .dbg_ack    (bank_dbg_ack[0]),
    .dbg_data   (bank_dbg_data[0]),
    .bank_idle  (bank_idle[0]),
    .init_done  (bank_init_done[0])
  );

  slice_hist_bank u_bank1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_q),
    .inc_valid  (inc_valid[1]),
    .inc_ready  (inc_ready[1]),
    .inc_addr   (inc_addr[1]),
    .inc_half   (inc_half[1]),
    .rd_valid   (rd_valid),
    .rd_clear   (rd_clear),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[1]),
    .dbg_req    (bank_dbg_req[1]),
    .dbg_addr   ({dbg_slot, dbg_bin[7:3]}),
    .dbg_half   (dbg_bin[2]),
    .dbg_ack    (bank_dbg_ack[1]),
    .dbg_data   (bank_dbg_data[1]),
    .bank_idle  (bank_idle[1]),
    .init_done  (bank_init_done[1])
  );

  slice_hist_bank u_bank2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_q),
    .inc_valid  (inc_valid[2]),
    .inc_ready  (inc_ready[2]),
    .inc_addr   (inc_addr[2]),
    .inc_half   (inc_half[2]),
    .rd_valid   (rd_valid),
    .rd_clear   (rd_clear),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[2]),
    .dbg_req    (bank_dbg_req[2]),
    .dbg_addr   ({dbg_slot, dbg_bin[7:3]}),
    .dbg_half   (dbg_bin[2]),
    .dbg_ack    (bank_dbg_ack[2]),
    .dbg_data   (bank_dbg_data[2]),
    .bank_idle  (bank_idle[2]),
    .init_done  (bank_init_done[2])
  );

  slice_hist_bank u_bank3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_q),
    .inc_valid  (inc_valid[3]),
    .inc_ready  (inc_ready[3]),
    .inc_addr   (inc_addr[3]),
    .inc_half   (inc_half[3]),
    .rd_valid   (rd_valid),
    .rd_clear   (rd_clear),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[3]),
    .dbg_req    (bank_dbg_req[3]),
    .dbg_addr   ({dbg_slot, dbg_bin[7:3]}),
    .dbg_half   (dbg_bin[2]),
    .dbg_ack    (bank_dbg_ack[3]),
    .dbg_data   (bank_dbg_data[3]),
    .bank_idle  (bank_idle[3]),
    .init_done  (bank_init_done[3])
  );

  assign init_done = &bank_init_done;
  assign dbg_ack   = |bank_dbg_ack;
  assign dbg_data  = bank_dbg_data[0] | bank_dbg_data[1] | bank_dbg_data[2] | bank_dbg_data[3];

  // readout
  logic        hist_req_ready_d;
  logic        hist_rsp_valid_d;
  logic [63:0] hist_rsp_data_d;
  logic        hist_rsp_last_d;

  slice_readout u_readout (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_q),
    .init_done         (init_done),
    .req_valid         (hist_req_valid_q),
    .req_slot          (hist_req_slot_q),
    .req_clear         (hist_req_clear_q),
    .req_ready         (hist_req_ready_d),
    .hold_binning      (hold_binning),
    .readout_busy      (readout_busy),
    .lb_busy           (lb_busy),
    .dispatch_empty    (dispatch_empty),
    .bank_idle         (bank_idle),
    .rd_valid          (rd_valid),
    .rd_clear          (rd_clear),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .rsp_valid         (hist_rsp_valid_d),
    .rsp_data          (hist_rsp_data_d),
    .rsp_last          (hist_rsp_last_d),
    .perf_start_clear  (perf_rd_start_clear),
    .perf_cycles_clear (perf_rd_cycles_clear),
    .perf_rd_start     (perf_rd_start),
    .perf_rd_cycles    (perf_rd_cycles)
  );

  // output pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      agc_hold       <= 2'b00;
      hist_req_ready <= 1'b0;
      hist_rsp_valid <= 1'b0;
      hist_rsp_last  <= 1'b0;
      cfg_out_valid  <= 1'b0;
    end else begin
      agc_hold       <= agc_hold_d;
      hist_req_ready <= hist_req_ready_d;
      hist_rsp_valid <= hist_rsp_valid_d;
      hist_rsp_last  <= hist_rsp_last_d;
      cfg_out_valid  <= cfg_out_valid_d;
    end
  end

  always_ff @(posedge core_clk) begin
    hist_rsp_data <= hist_rsp_data_d;
    cfg_out_write <= cfg_out_write_d;
    cfg_out_addr  <= cfg_out_addr_d;
    cfg_out_wdata <= cfg_out_wdata_d;
    cfg_out_rdata <= cfg_out_rdata_d;
    cfg_out_hit   <= cfg_out_hit_d;
  end

  // event report pins
  // A valid-ready transfer at the pins cannot wait a cycle for a registered
  // evt_ready, so the pin steers only the output register and a skid
  // register, and the queue sees a registered ready.
  logic        report_skid_valid;
  logic [15:0] report_skid_data;
  logic        report_take;
  logic        pin_take;

  assign report_ready = !report_skid_valid;
  assign report_take  = report_valid && report_ready;
  assign pin_take     = evt_valid && evt_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      evt_valid         <= 1'b0;
      report_skid_valid <= 1'b0;
    end else if (!evt_valid || pin_take) begin
      evt_valid         <= report_skid_valid || report_take;
      report_skid_valid <= 1'b0;
    end else if (report_take) begin
      report_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!evt_valid || pin_take)
      evt_data <= report_skid_valid ? report_skid_data : report_data;
    if (evt_valid && !pin_take && report_take)
      report_skid_data <= report_data;
  end

  // scan chains are stitched in the flow
  assign scan_out = 10'd0;

endmodule
