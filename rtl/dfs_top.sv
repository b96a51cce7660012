module dfs_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  fe_valid,
  input  logic [95:0] fe_i,
  input  logic [95:0] fe_q,
  input  logic        fe_retune_done,
  output logic [7:0]  fe_agc_hold,
  output logic        fe_retune_valid,
  output logic [6:0]  fe_retune_position,

  input  logic [2:0]  tx_blank,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [51:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [51:0] scan_out
);

  // reset distribution
  logic core_rst_sync_n;
  logic core_rst_pipe_n;
  logic core_rst_distributed_n;
  logic ring_rst_sync_n;
  logic ring_rst_distributed_n;

  dfs_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_pipe_n        <= core_rst_sync_n;
    core_rst_distributed_n <= core_rst_pipe_n;
  end

  dfs_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  // The extra stage makes the fourth ring edge after release the first one
  // that takes a packet.
  always_ff @(posedge ring_clk) begin
    ring_rst_distributed_n <= ring_rst_sync_n;
  end

  // west edge
  logic [7:0]  smp_valid;
  logic [95:0] smp_i;
  logic [95:0] smp_q;
  logic        smp_retune_start;
  logic        smp_retune_done;
  logic [7:0]  agc_hold;
  logic        retune_valid;
  logic [6:0]  retune_position;

  dfs_lane_capture u_lane_capture (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_distributed_n),
    .fe_valid           (fe_valid),
    .fe_i               (fe_i),
    .fe_q               (fe_q),
    .fe_retune_done     (fe_retune_done),
    .fe_agc_hold        (fe_agc_hold),
    .fe_retune_valid    (fe_retune_valid),
    .fe_retune_position (fe_retune_position),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_retune_start   (smp_retune_start),
    .smp_retune_done    (smp_retune_done),
    .agc_hold           (agc_hold),
    .retune_valid       (retune_valid),
    .retune_position    (retune_position)
  );

  // timestamp
  logic [31:0] ts_value;

  dfs_timestamp u_timestamp (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_distributed_n),
    .ts_value   (ts_value)
  );

  // tx blanking, one register like the samples
  logic [2:0] blank_mask;
  logic       txb_blank;

  always_ff @(posedge core_clk) begin
    txb_blank <= |(tx_blank & blank_mask);
  end

  // north edge
  logic [3:0]  evt_valid;
  logic [63:0] evt_data;
  logic [3:0]  evt_ready;
  logic        det_valid;
  logic [63:0] det_data;
  logic        det_ready;

  dfs_report_merge u_report_merge (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_distributed_n),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready),
    .det_valid  (det_valid),
    .det_data   (det_data),
    .det_ready  (det_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready)
  );

  // configuration chain, link 0 leaves the top and link 5 returns to it
  logic        cfg_valid [6];
  logic        cfg_write [6];
  logic [9:0]  cfg_addr  [6];
  logic [31:0] cfg_wdata [6];
  logic [31:0] cfg_rdata [6];
  logic        cfg_hit   [6];

  assign cfg_rdata[0] = '0;
  assign cfg_hit[0]   = 1'b0;

  // east edge
  dfs_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_distributed_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_distributed_n),
    .cfg_out_valid  (cfg_valid[0]),
    .cfg_out_write  (cfg_write[0]),
    .cfg_out_addr   (cfg_addr[0]),
    .cfg_out_wdata  (cfg_wdata[0]),
    .cfg_in_valid   (cfg_valid[5]),
    .cfg_in_rdata   (cfg_rdata[5]),
    .cfg_in_hit     (cfg_hit[5]),
    .blank_mask     (blank_mask)
  );

  // partitions
  logic [3:0]  hist_req_valid;
  logic [11:0] hist_req_slot;
  logic [3:0]  hist_req_clear;
  logic [3:0]  hist_req_ready;
  logic [3:0]  hist_rsp_valid;
  logic [255:0] hist_rsp_data;
  logic [3:0]  hist_rsp_last;
  logic        dwell_valid;
  logic [23:0] dwell_slot;

  dfs_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_distributed_n),
    .slice_index      (2'd0),
    .smp_valid        (smp_valid[1:0]),
    .smp_i            (smp_i[23:0]),
    .smp_q            (smp_q[23:0]),
    .smp_retune_start (smp_retune_start),
    .smp_retune_done  (smp_retune_done),
    .ts_value         (ts_value),
    .txb_blank        (txb_blank),
    .dwell_valid      (dwell_valid),
    .dwell_slot       (dwell_slot[5:0]),
    .agc_hold         (agc_hold[1:0]),
    .hist_req_valid   (hist_req_valid[0]),
    .hist_req_slot    (hist_req_slot[2:0]),
    .hist_req_clear   (hist_req_clear[0]),
    .hist_req_ready   (hist_req_ready[0]),
    .hist_rsp_valid   (hist_rsp_valid[0]),
    .hist_rsp_data    (hist_rsp_data[63:0]),
    .hist_rsp_last    (hist_rsp_last[0]),
    .evt_valid        (evt_valid[0]),
    .evt_data         (evt_data[15:0]),
    .evt_ready        (evt_ready[0]),
    .cfg_in_valid     (cfg_valid[0]),
    .cfg_in_write     (cfg_write[0]),
    .cfg_in_addr      (cfg_addr[0]),
    .cfg_in_wdata     (cfg_wdata[0]),
    .cfg_in_rdata     (cfg_rdata[0]),
    .cfg_in_hit       (cfg_hit[0]),
    .cfg_out_valid    (cfg_valid[1]),
    .cfg_out_write    (cfg_write[1]),
    .cfg_out_addr     (cfg_addr[1]),
    .cfg_out_wdata    (cfg_wdata[1]),
    .cfg_out_rdata    (cfg_rdata[1]),
    .cfg_out_hit      (cfg_hit[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:0]),
    .scan_out         (scan_out[9:0])
  );

  dfs_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_distributed_n),
    .slice_index      (2'd1),
    .smp_valid        (smp_valid[3:2]),
    .smp_i            (smp_i[47:24]),
    .smp_q            (smp_q[47:24]),
    .smp_retune_start (smp_retune_start),
    .smp_retune_done  (smp_retune_done),
    .ts_value         (ts_value),
    .txb_blank        (txb_blank),
    .dwell_valid      (dwell_valid),
    .dwell_slot       (dwell_slot[11:6]),
    .agc_hold         (agc_hold[3:2]),
    .hist_req_valid   (hist_req_valid[1]),
    .hist_req_slot    (hist_req_slot[5:3]),
    .hist_req_clear   (hist_req_clear[1]),
    .hist_req_ready   (hist_req_ready[1]),
    .hist_rsp_valid   (hist_rsp_valid[1]),
    .hist_rsp_data    (hist_rsp_data[127:64]),
    .hist_rsp_last    (hist_rsp_last[1]),
    .evt_valid        (evt_valid[1]),
    .evt_data         (evt_data[31:16]),
    .evt_ready        (evt_ready[1]),
    .cfg_in_valid     (cfg_valid[1]),
    .cfg_in_write     (cfg_write[1]),
    .cfg_in_addr      (cfg_addr[1]),
    .cfg_in_wdata     (cfg_wdata[1]),
    .cfg_in_rdata     (cfg_rdata[1]),
    .cfg_in_hit       (cfg_hit[1]),
    .cfg_out_valid    (cfg_valid[2]),
    .cfg_out_write    (cfg_write[2]),
    .cfg_out_addr     (cfg_addr[2]),
    .cfg_out_wdata    (cfg_wdata[2]),
    .cfg_out_rdata    (cfg_rdata[2]),
    .cfg_out_hit      (cfg_hit[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:10]),
    .scan_out         (scan_out[19:10])
  );

  dfs_classifier u_classifier (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_distributed_n),
    .hist0_req_valid  (hist_req_valid[0]),
    .hist0_req_slot   (hist_req_slot[2:0]),
    .hist0_req_clear  (hist_req_clear[0]),
    .hist0_req_ready  (hist_req_ready[0]),
    .hist0_rsp_valid  (hist_rsp_valid[0]),
    .hist0_rsp_data   (hist_rsp_data[63:0]),
    .hist0_rsp_last   (hist_rsp_last[0]),
    .hist1_req_valid  (hist_req_valid[1]),
    .hist1_req_slot   (hist_req_slot[5:3]),
    .hist1_req_clear  (hist_req_clear[1]),
    .hist1_req_ready  (hist_req_ready[1]),
    .hist1_rsp_valid  (hist_rsp_valid[1]),
    .hist1_rsp_data   (hist_rsp_data[127:64]),
    .hist1_rsp_last   (hist_rsp_last[1]),
    .hist2_req_valid  (hist_req_valid[2]),
    .hist2_req_slot   (hist_req_slot[8:6]),
    .hist2_req_clear  (hist_req_clear[2]),
    .hist2_req_ready  (hist_req_ready[2]),
    .hist2_rsp_valid  (hist_rsp_valid[2]),
    .hist2_rsp_data   (hist_rsp_data[191:128]),
    .hist2_rsp_last   (hist_rsp_last[2]),
    .hist3_req_valid  (hist_req_valid[3]),
    .hist3_req_slot   (hist_req_slot[11:9]),
    .hist3_req_clear  (hist_req_clear[3]),
    .hist3_req_ready  (hist_req_ready[3]),
    .hist3_rsp_valid  (hist_rsp_valid[3]),
    .hist3_rsp_data   (hist_rsp_data[255:192]),
    .hist3_rsp_last   (hist_rsp_last[3]),
    .dwell_valid      (dwell_valid),
    .dwell_slot       (dwell_slot),
    .retune_valid     (retune_valid),
    .retune_position  (retune_position),
    .retune_done      (smp_retune_done),
    .ts_value         (ts_value),
    .det_valid        (det_valid),
    .det_data         (det_data),
    .det_ready        (det_ready),
    .cfg_in_valid     (cfg_valid[2]),
    .cfg_in_write     (cfg_write[2]),
    .cfg_in_addr      (cfg_addr[2]),
    .cfg_in_wdata     (cfg_wdata[2]),
    .cfg_in_rdata     (cfg_rdata[2]),
    .cfg_in_hit       (cfg_hit[2]),
    .cfg_out_valid    (cfg_valid[3]),
    .cfg_out_write    (cfg_write[3]),
    .cfg_out_addr     (cfg_addr[3]),
    .cfg_out_wdata    (cfg_wdata[3]),
    .cfg_out_rdata    (cfg_rdata[3]),
    .cfg_out_hit      (cfg_hit[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40])
  );

  dfs_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_distributed_n),
    .slice_index      (2'd2),
    .smp_valid        (smp_valid[5:4]),
    .smp_i            (smp_i[71:48]),
    .smp_q            (smp_q[71:48]),
    .smp_retune_start (smp_retune_start),
    .smp_retune_done  (smp_retune_done),
    .ts_value         (ts_value),
    .txb_blank        (txb_blank),
    .dwell_valid      (dwell_valid),
    .dwell_slot       (dwell_slot[17:12]),
    .agc_hold         (agc_hold[5:4]),
    .hist_req_valid   (hist_req_valid[2]),
    .hist_req_slot    (hist_req_slot[8:6]),
    .hist_req_clear   (hist_req_clear[2]),
    .hist_req_ready   (hist_req_ready[2]),
    .hist_rsp_valid   (hist_rsp_valid[2]),
    .hist_rsp_data    (hist_rsp_data[191:128]),
    .hist_rsp_last    (hist_rsp_last[2]),
    .evt_valid        (evt_valid[2]),
    .evt_data         (evt_data[47:32]),
    .evt_ready        (evt_ready[2]),
    .cfg_in_valid     (cfg_valid[3]),
    .cfg_in_write     (cfg_write[3]),
    .cfg_in_addr      (cfg_addr[3]),
    .cfg_in_wdata     (cfg_wdata[3]),
    .cfg_in_rdata     (cfg_rdata[3]),
    .cfg_in_hit       (cfg_hit[3]),
    .cfg_out_valid    (cfg_valid[4]),
    .cfg_out_write    (cfg_write[4]),
    .cfg_out_addr     (cfg_addr[4]),
    .cfg_out_wdata    (cfg_wdata[4]),
    .cfg_out_rdata    (cfg_rdata[4]),
    .cfg_out_hit      (cfg_hit[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[29:20]),
    .scan_out         (scan_out[29:20])
  );

  dfs_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_distributed_n),
    .slice_index      (2'd3),
    .smp_valid        (smp_valid[7:6]),
    .smp_i            (smp_i[95:72]),
    .smp_q            (smp_q[95:72]),
    .smp_retune_start (smp_retune_start),
    .smp_retune_done  (smp_retune_done),
    .ts_value         (ts_value),
    .txb_blank        (txb_blank),
    .dwell_valid      (dwell_valid),
    .dwell_slot       (dwell_slot[23:18]),
    .agc_hold         (agc_hold[7:6]),
    .hist_req_valid   (hist_req_valid[3]),
    .hist_req_slot    (hist_req_slot[11:9]),
    .hist_req_clear   (hist_req_clear[3]),
    .hist_req_ready   (hist_req_ready[3]),
    .hist_rsp_valid   (hist_rsp_valid[3]),
    .hist_rsp_data    (hist_rsp_data[255:192]),
    .hist_rsp_last    (hist_rsp_last[3]),
    .evt_valid        (evt_valid[3]),
    .evt_data         (evt_data[63:48]),
    .evt_ready        (evt_ready[3]),
    .cfg_in_valid     (cfg_valid[4]),
    .cfg_in_write     (cfg_write[4]),
    .cfg_in_addr      (cfg_addr[4]),
    .cfg_in_wdata     (cfg_wdata[4]),
    .cfg_in_rdata     (cfg_rdata[4]),
    .cfg_in_hit       (cfg_hit[4]),
    .cfg_out_valid    (cfg_valid[5]),
    .cfg_out_write    (cfg_write[5]),
    .cfg_out_addr     (cfg_addr[5]),
    .cfg_out_wdata    (cfg_wdata[5]),
    .cfg_out_rdata    (cfg_rdata[5]),
    .cfg_out_hit      (cfg_hit[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:30]),
    .scan_out         (scan_out[39:30])
  );

  // the flow stitches the top's own chains
  assign scan_out[51:48] = '0;

endmodule
