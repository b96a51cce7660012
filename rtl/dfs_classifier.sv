module dfs_classifier (
  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        hist0_req_valid,
  output logic [2:0]  hist0_req_slot,
  output logic        hist0_req_clear,
  input  logic        hist0_req_ready,
  input  logic        hist0_rsp_valid,
  input  logic [63:0] hist0_rsp_data,
  input  logic        hist0_rsp_last,

  output logic        hist1_req_valid,
  output logic [2:0]  hist1_req_slot,
  output logic        hist1_req_clear,
  input  logic        hist1_req_ready,
  input  logic        hist1_rsp_valid,
  input  logic [63:0] hist1_rsp_data,
  input  logic        hist1_rsp_last,

  output logic        hist2_req_valid,
  output logic [2:0]  hist2_req_slot,
  output logic        hist2_req_clear,
  input  logic        hist2_req_ready,
  input  logic        hist2_rsp_valid,
  input  logic [63:0] hist2_rsp_data,
  input  logic        hist2_rsp_last,

  output logic        hist3_req_valid,
  output logic [2:0]  hist3_req_slot,
  output logic        hist3_req_clear,
  input  logic        hist3_req_ready,
  input  logic        hist3_rsp_valid,
  input  logic [63:0] hist3_rsp_data,
  input  logic        hist3_rsp_last,

  output logic        dwell_valid,
  output logic [23:0] dwell_slot,
  output logic        retune_valid,
  output logic [6:0]  retune_position,
  input  logic        retune_done,
  input  logic [31:0] ts_value,

  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,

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
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // reset
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // link pins
  logic [3:0]       link_req_ready;
  logic [3:0]       link_rsp_valid;
  logic [3:0][63:0] link_rsp_data;
  logic [3:0]       link_rsp_last;
  logic [3:0]       link_req_ready_q;
  logic [3:0]       link_rsp_valid_q;
  logic [3:0][63:0] link_rsp_data_q;
  logic [3:0]       link_rsp_last_q;
  logic [3:0]       link_req_valid;
  logic [3:0][2:0]  link_req_slot;
  logic [3:0]       link_req_clear;
  logic [3:0]       link_req_valid_q;
  logic [3:0][2:0]  link_req_slot_q;
  logic [3:0]       link_req_clear_q;

  assign link_req_ready = {hist3_req_ready, hist2_req_ready, hist1_req_ready, hist0_req_ready};
  assign link_rsp_valid = {hist3_rsp_valid, hist2_rsp_valid, hist1_rsp_valid, hist0_rsp_valid};
  assign link_rsp_data  = {hist3_rsp_data, hist2_rsp_data, hist1_rsp_data, hist0_rsp_data};
  assign link_rsp_last  = {hist3_rsp_last, hist2_rsp_last, hist1_rsp_last, hist0_rsp_last};

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      link_req_ready_q <= '0;
      link_rsp_valid_q <= '0;
      link_rsp_last_q  <= '0;
      link_req_valid_q <= '0;
      link_req_slot_q  <= '0;
      link_req_clear_q <= '0;
    end else begin
      link_req_ready_q <= link_req_ready;
      link_rsp_valid_q <= link_rsp_valid;
      link_rsp_last_q  <= link_rsp_last;
      link_req_valid_q <= link_req_valid;
      for (int s = 0; s < 4; s++) begin
        if (link_req_valid[s]) begin
          link_req_slot_q[s]  <= link_req_slot[s];
          link_req_clear_q[s] <= link_req_clear[s];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    link_rsp_data_q <= link_rsp_data;
  end

  assign hist0_req_valid = link_req_valid_q[0];
  assign hist0_req_slot  = link_req_slot_q[0];
  assign hist0_req_clear = link_req_clear_q[0];
  assign hist1_req_valid = link_req_valid_q[1];
  assign hist1_req_slot  = link_req_slot_q[1];
  assign hist1_req_clear = link_req_clear_q[1];
  assign hist2_req_valid = link_req_valid_q[2];
  assign hist2_req_slot  = link_req_slot_q[2];
  assign hist2_req_clear = link_req_clear_q[2];
  assign hist3_req_valid = link_req_valid_q[3];
  assign hist3_req_slot  = link_req_slot_q[3];
  assign hist3_req_clear = link_req_clear_q[3];

  // retune and timestamp pins
  logic        retune_issue;
  logic [6:0]  retune_target;
  logic [7:0][2:0] lane_slot;
  logic        retune_done_q;
  logic [31:0] timestamp_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      retune_valid    <= 1'b0;
      retune_position <= '0;
      dwell_valid     <= 1'b0;
      dwell_slot      <= '0;
      retune_done_q   <= 1'b0;
    end else begin
      retune_valid  <= retune_issue;
      dwell_valid   <= retune_issue;
      retune_done_q <= retune_done;
      if (retune_issue) begin
        retune_position <= retune_target;
        dwell_slot      <= lane_slot;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    timestamp_q <= ts_value;
  end

  // detection pins
  // det_ready feeds the valid flop directly, because a registered ready is
  // seen a cycle late and would let one report transfer twice
  logic        report_valid;
  logic [63:0] report_data;
  logic        detection_sent_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      det_valid        <= 1'b0;
      det_data         <= '0;
      detection_sent_q <= 1'b0;
    end else begin
      detection_sent_q <= det_valid && det_ready;
      if (report_valid) begin
        det_valid <= 1'b1;
        det_data  <= report_data;
      end else if (det_ready) begin
        det_valid <= 1'b0;
      end
    end
  end

  // configuration chain pins
  logic        cfg_in_valid_q;
  logic        cfg_in_write_q;
  logic [9:0]  cfg_in_addr_q;
  logic [31:0] cfg_in_wdata_q;
  logic [31:0] cfg_in_rdata_q;
  logic        cfg_in_hit_q;
  logic        cfg_own;
  logic        response_valid;
  logic        response_write;
  logic [9:0]  response_addr;
  logic [31:0] response_wdata;
  logic [31:0] response_rdata;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      cfg_in_valid_q <= 1'b0;
      cfg_out_valid  <= 1'b0;
    end else begin
      cfg_in_valid_q <= cfg_in_valid;
      cfg_out_valid  <= response_valid || (cfg_in_valid_q && !cfg_own);
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_in_write_q <= cfg_in_write;
    cfg_in_addr_q  <= cfg_in_addr;
    cfg_in_wdata_q <= cfg_in_wdata;
    cfg_in_rdata_q <= cfg_in_rdata;
    cfg_in_hit_q   <= cfg_in_hit;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      cfg_out_write <= 1'b0;
      cfg_out_addr  <= '0;
      cfg_out_wdata <= '0;
      cfg_out_rdata <= '0;
      cfg_out_hit   <= 1'b0;
    end else if (response_valid) begin
      cfg_out_write <= response_write;
      cfg_out_addr  <= response_addr;
      cfg_out_wdata <= response_wdata;
      cfg_out_rdata <= response_rdata;
      cfg_out_hit   <= 1'b1;
    end else begin
      cfg_out_write <= cfg_in_write_q;
      cfg_out_addr  <= cfg_in_addr_q;
      cfg_out_wdata <= cfg_in_wdata_q;
      cfg_out_rdata <= cfg_in_rdata_q;
      cfg_out_hit   <= cfg_in_hit_q;
    end
  end

  // registers
  logic              init_done;
  logic              sched_enable;
  logic              clear_on_read;
  logic [7:0]        num_pos;
  logic [31:0]       dwell_cycles;
  logic [15:0]       serve;
  logic [3:0]        decay_shift;
  logic [15:0]       conf_threshold;
  logic [15:0]       harm_min;
  logic [3:0][7:0]   tmpl_pri_lo;
  logic [3:0][7:0]   tmpl_pri_hi;
  logic [3:0]        tmpl_need_harmonic;
  logic [3:0][15:0]  tmpl_min;
  logic [3:0][15:0]  tmpl_weight;
  logic [31:0][7:0]  share;
  logic              manual_retune;
  logic              manual_read;
  logic [6:0]        manual_position;
  logic              plan_req;
  logic              plan_write;
  logic [6:0]        plan_index;
  logic [63:0]       plan_wdata;
  logic              plan_ack;
  logic [63:0]       plan_rdata;
  logic              stat_req;
  logic [6:0]        stat_index;
  logic              stat_ack;
  logic [63:0]       stat_rdata;
  logic [6:0]        cur_position;
  logic              dwell_active;
  logic [15:0]       dwell_count;
  logic              sched_busy;
  logic [31:0][15:0] deficit;

  cls_regs u_regs (
    .core_clk           (core_clk),
    .core_rst_n         (rst_n_q),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .cfg_in_valid       (cfg_in_valid_q),
    .cfg_in_write       (cfg_in_write_q),
    .cfg_in_addr        (cfg_in_addr_q),
    .cfg_in_wdata       (cfg_in_wdata_q),
    .cfg_in_hit         (cfg_in_hit_q),
    .own                (cfg_own),
    .response_valid     (response_valid),
    .response_write     (response_write),
    .response_addr      (response_addr),
    .response_wdata     (response_wdata),
    .response_rdata     (response_rdata),
    .sched_enable       (sched_enable),
    .clear_on_read      (clear_on_read),
    .num_pos            (num_pos),
    .dwell_cycles       (dwell_cycles),
    .serve              (serve),
    .decay_shift        (decay_shift),
    .conf_threshold     (conf_threshold),
    .harm_min           (harm_min),
    .tmpl_pri_lo        (tmpl_pri_lo),
    .tmpl_pri_hi        (tmpl_pri_hi),
    .tmpl_need_harmonic (tmpl_need_harmonic),
    .tmpl_min           (tmpl_min),
    .tmpl_weight        (tmpl_weight),
    .share              (share),
    .manual_retune      (manual_retune),
    .manual_read        (manual_read),
    .manual_position    (manual_position),
    .plan_req           (plan_req),
    .plan_write         (plan_write),
    .plan_index         (plan_index),
    .plan_wdata         (plan_wdata),
    .plan_ack           (plan_ack),
    .plan_rdata         (plan_rdata),
    .stat_req           (stat_req),
    .stat_index         (stat_index),
    .stat_ack           (stat_ack),
    .stat_rdata         (stat_rdata),
    .cur_position       (cur_position),
    .dwell_active       (dwell_active),
    .dwell_count        (dwell_count),
    .busy               (sched_busy),
    .deficit            (deficit),
    .detection_sent     (detection_sent_q)
  );

  // scheduler
  logic [7:0][4:0] lane_channel;
  logic            readout_start;
  logic            readout_busy;
  logic            match_start;
  logic            match_busy;

  cls_scheduler u_scheduler (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n_q),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .sched_enable    (sched_enable),
    .num_pos         (num_pos),
    .dwell_cycles    (dwell_cycles),
    .serve           (serve),
    .share           (share),
    .manual_retune   (manual_retune),
    .manual_read     (manual_read),
    .manual_position (manual_position),
    .plan_req        (plan_req),
    .plan_write      (plan_write),
    .plan_index      (plan_index),
    .plan_wdata      (plan_wdata),
    .plan_ack        (plan_ack),
    .plan_rdata      (plan_rdata),
    .retune_valid    (retune_issue),
    .retune_position (retune_target),
    .retune_done     (retune_done_q),
    .lane_slot       (lane_slot),
    .lane_channel    (lane_channel),
    .readout_start   (readout_start),
    .readout_busy    (readout_busy),
    .match_start     (match_start),
    .match_busy      (match_busy),
    .busy            (sched_busy),
    .dwell_active    (dwell_active),
    .cur_position    (cur_position),
    .dwell_count     (dwell_count),
    .deficit         (deficit)
  );

  // histogram links
  logic [3:0]            link_busy;
  logic [3:0][1:0][3:0]  link_match;

  for (genvar s = 0; s < 4; s++) begin : g_link
    cls_link_receiver u_link (
      .core_clk           (core_clk),
      .core_rst_n         (rst_n_q),
      .start              (readout_start),
      .slot_lane0         (lane_slot[2*s]),
      .slot_lane1         (lane_slot[2*s+1]),
      .clear              (clear_on_read),
      .busy               (link_busy[s]),
      .lane_match         (link_match[s]),
      .req_ready          (link_req_ready_q[s]),
      .req_valid          (link_req_valid[s]),
      .req_slot           (link_req_slot[s]),
      .req_clear          (link_req_clear[s]),
      .rsp_valid          (link_rsp_valid_q[s]),
      .rsp_data           (link_rsp_data_q[s]),
      .rsp_last           (link_rsp_last_q[s]),
      .harm_min           (harm_min),
      .tmpl_pri_lo        (tmpl_pri_lo),
      .tmpl_pri_hi        (tmpl_pri_hi),
      .tmpl_need_harmonic (tmpl_need_harmonic),
      .tmpl_min           (tmpl_min)
    );
  end

  assign readout_busy = |link_busy;

  // confidence
  cls_confidence u_confidence (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n_q),
    .init_done      (init_done),
    .start          (match_start),
    .busy           (match_busy),
    .lane_channel   (lane_channel),
    .lane_match     (link_match),
    .dwell_count    (dwell_count),
    .decay_shift    (decay_shift),
    .conf_threshold (conf_threshold),
    .tmpl_weight    (tmpl_weight),
    .timestamp      (timestamp_q),
    .report_busy    (det_valid),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .stat_req       (stat_req),
    .stat_index     (stat_index),
    .stat_ack       (stat_ack),
    .stat_rdata     (stat_rdata)
  );

endmodule
