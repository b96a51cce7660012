`timescale 1ns/100fs

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real CORE_RESET_NS = 20.0;
  localparam int  RING_RESET_CYCLES = 3;
  localparam int  INIT_CYCLES = 300;
  localparam int  RING_FIRST_PACKET_EDGE = 4;
  localparam int  WINDOW_CYCLES = 1000;

  // the ring clock starts out of phase with the core clock
  localparam real RING_PHASE_NS = 1.3;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // design with idle inputs
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [7:0]  fe_valid = '0;
  logic [95:0] fe_i = '0;
  logic [95:0] fe_q = '0;
  logic        fe_retune_done = 1'b0;
  logic [7:0]  fe_agc_hold;
  logic        fe_retune_valid;
  logic [6:0]  fe_retune_position;
  logic [2:0]  tx_blank = '0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [51:0] scan_in = '0;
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

  // both resets from power-up, each released after its minimum length
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    #(CORE_RESET_NS - RING_RESET_CYCLES * RING_PERIOD_NS);
    core_rst_n = 1'b1;
  end

  // cycle numbers
  // Core cycle 0 is the first rising edge with core_rst_n high, and ring
  // cycle 1 the first rising ring edge with ring_rst_n high.
  int   core_edges = 0;
  int   ring_edges = 0;
  int   core_origin = 0;
  int   ring_origin = 0;
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (!core_released && core_rst_n === 1'b1) begin
      core_released = 1'b1;
      core_origin   = core_edges;
    end
    if (!core_released)
      core_reset_edges = core_reset_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (!ring_released && ring_rst_n === 1'b1) begin
      ring_released = 1'b1;
      ring_origin   = ring_edges - 1;
    end
    if (!ring_released)
      ring_reset_edges = ring_reset_edges + 1;
  end

  // check windows
  logic core_defined;
  logic core_initialized;
  logic ring_defined;

  assign core_defined     = core_released;
  assign core_initialized = core_released && core_edges - core_origin >= INIT_CYCLES;
  assign ring_defined     = ring_released && ring_edges - ring_origin >= RING_FIRST_PACKET_EDGE;

  // end of run
  logic report = 1'b0;

  initial begin
    wait (core_released);
    wait (core_edges - core_origin == INIT_CYCLES + WINDOW_CYCLES);
    @(negedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    $write("WINDOW core_reset_ns=%0.3f core_reset_edges=%0d ring_reset_edges=%0d",
           CORE_RESET_NS, core_reset_edges, ring_reset_edges);
    $display(" init_cycles=%0d window_cycles=%0d ring_first_edge=%0d ring_cycles=%0d",
             INIT_CYCLES, WINDOW_CYCLES, RING_FIRST_PACKET_EDGE, ring_edges - ring_origin);
    report = 1'b1;
    #1;
    $display("END");
    $finish;
  end

  // top pins that the interface holds low while the core initializes
  reset_x_watch #(.NAME("fe_agc_hold"), .WIDTH(8)) w_fe_agc_hold (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_defined), .report(report),
    .qualifier(1'b1), .value(fe_agc_hold));
  reset_x_watch #(.NAME("fe_retune_valid")) w_fe_retune_valid (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_defined), .report(report),
    .qualifier(1'b1), .value(fe_retune_valid));
  reset_x_watch #(.NAME("rpt_valid")) w_rpt_valid (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_defined), .report(report),
    .qualifier(1'b1), .value(rpt_valid));

  // top data pins
  reset_x_watch #(.NAME("fe_retune_position"), .KIND("data"), .VALID("fe_retune_valid"), .WIDTH(7)) w_fe_retune_position (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_defined), .report(report),
    .qualifier(fe_retune_valid), .value(fe_retune_position));
  reset_x_watch #(.NAME("rpt_data"), .KIND("data"), .VALID("rpt_valid"), .WIDTH(64)) w_rpt_data (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_defined), .report(report),
    .qualifier(rpt_valid), .value(rpt_data));
  reset_x_watch #(.NAME("scan_out"), .KIND("data"), .WIDTH(52)) w_scan_out (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_initialized), .report(report),
    .qualifier(1'b1), .value(scan_out));

  // ring pins
  reset_x_watch #(.NAME("ring_out_valid"), .CLOCK("ring")) w_ring_out_valid (
    .clk(ring_clk), .edges(ring_edges), .origin(ring_origin), .armed(ring_defined), .report(report),
    .qualifier(1'b1), .value(ring_out_valid));
  reset_x_watch #(.NAME("ring_out_data"), .KIND("data"), .VALID("ring_out_valid"), .CLOCK("ring"), .WIDTH(48)) w_ring_out_data (
    .clk(ring_clk), .edges(ring_edges), .origin(ring_origin), .armed(ring_defined), .report(report),
    .qualifier(ring_out_valid), .value(ring_out_data));

  // partition inputs driven by the top
  reset_x_watch #(.NAME("smp_valid"), .WIDTH(8)) w_smp_valid (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_initialized), .report(report),
    .qualifier(1'b1), .value(dut.smp_valid));
  reset_x_watch #(.NAME("smp_retune_start")) w_smp_retune_start (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_initialized), .report(report),
    .qualifier(1'b1), .value(dut.smp_retune_start));
  reset_x_watch #(.NAME("smp_retune_done")) w_smp_retune_done (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_initialized), .report(report),
    .qualifier(1'b1), .value(dut.smp_retune_done));
  reset_x_watch #(.NAME("txb_blank")) w_txb_blank (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_initialized), .report(report),
    .qualifier(1'b1), .value(dut.txb_blank));
  reset_x_watch #(.NAME("evt_ready"), .WIDTH(4)) w_evt_ready (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_initialized), .report(report),
    .qualifier(1'b1), .value(dut.evt_ready));
  reset_x_watch #(.NAME("det_ready")) w_det_ready (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_initialized), .report(report),
    .qualifier(1'b1), .value(dut.det_ready));
  reset_x_watch #(.NAME("u_ring_node.cfg_out_valid")) w_ring_node_cfg_out_valid (
    .clk(core_clk), .edges(core_edges), .origin(core_origin), .armed(core_initialized), .report(report),
    .qualifier(1'b1), .value(dut.u_ring_node.cfg_out_valid));

  // partition outputs
  reset_x_slice_watch #(.PREFIX("u_slice0")) w_slice0 (
    .clk            (core_clk),
    .edges          (core_edges),
    .origin         (core_origin),
    .armed          (core_initialized),
    .report         (report),
    .init_done      (dut.u_slice0.init_done),
    .agc_hold       (dut.u_slice0.agc_hold),
    .hist_req_ready (dut.u_slice0.hist_req_ready),
    .hist_rsp_valid (dut.u_slice0.hist_rsp_valid),
    .hist_rsp_data  (dut.u_slice0.hist_rsp_data),
    .hist_rsp_last  (dut.u_slice0.hist_rsp_last),
    .evt_valid      (dut.u_slice0.evt_valid),
    .evt_data       (dut.u_slice0.evt_data),
    .cfg_out_valid  (dut.u_slice0.cfg_out_valid),
    .cfg_out_write  (dut.u_slice0.cfg_out_write),
    .cfg_out_addr   (dut.u_slice0.cfg_out_addr),
    .cfg_out_wdata  (dut.u_slice0.cfg_out_wdata),
    .cfg_out_rdata  (dut.u_slice0.cfg_out_rdata),
    .cfg_out_hit    (dut.u_slice0.cfg_out_hit),
    .scan_out       (dut.u_slice0.scan_out)
  );

  reset_x_slice_watch #(.PREFIX("u_slice1")) w_slice1 (
    .clk            (core_clk),
    .edges          (core_edges),
    .origin         (core_origin),
    .armed          (core_initialized),
    .report         (report),
    .init_done      (dut.u_slice1.init_done),
    .agc_hold       (dut.u_slice1.agc_hold),
    .hist_req_ready (dut.u_slice1.hist_req_ready),
    .hist_rsp_valid (dut.u_slice1.hist_rsp_valid),
    .hist_rsp_data  (dut.u_slice1.hist_rsp_data),
    .hist_rsp_last  (dut.u_slice1.hist_rsp_last),
    .evt_valid      (dut.u_slice1.evt_valid),
    .evt_data       (dut.u_slice1.evt_data),
    .cfg_out_valid  (dut.u_slice1.cfg_out_valid),
    .cfg_out_write  (dut.u_slice1.cfg_out_write),
    .cfg_out_addr   (dut.u_slice1.cfg_out_addr),
    .cfg_out_wdata  (dut.u_slice1.cfg_out_wdata),
    .cfg_out_rdata  (dut.u_slice1.cfg_out_rdata),
    .cfg_out_hit    (dut.u_slice1.cfg_out_hit),
    .scan_out       (dut.u_slice1.scan_out)
  );

  reset_x_slice_watch #(.PREFIX("u_slice2")) w_slice2 (
    .clk            (core_clk),
    .edges          (core_edges),
    .origin         (core_origin),
    .armed          (core_initialized),
    .report         (report),
    .init_done      (dut.u_slice2.init_done),
    .agc_hold       (dut.u_slice2.agc_hold),
    .hist_req_ready (dut.u_slice2.hist_req_ready),
    .hist_rsp_valid (dut.u_slice2.hist_rsp_valid),
    .hist_rsp_data  (dut.u_slice2.hist_rsp_data),
    .hist_rsp_last  (dut.u_slice2.hist_rsp_last),
    .evt_valid      (dut.u_slice2.evt_valid),
    .evt_data       (dut.u_slice2.evt_data),
    .cfg_out_valid  (dut.u_slice2.cfg_out_valid),
    .cfg_out_write  (dut.u_slice2.cfg_out_write),
    .cfg_out_addr   (dut.u_slice2.cfg_out_addr),
    .cfg_out_wdata  (dut.u_slice2.cfg_out_wdata),
    .cfg_out_rdata  (dut.u_slice2.cfg_out_rdata),
    .cfg_out_hit    (dut.u_slice2.cfg_out_hit),
    .scan_out       (dut.u_slice2.scan_out)
  );

  reset_x_slice_watch #(.PREFIX("u_slice3")) w_slice3 (
    .clk            (core_clk),
    .edges          (core_edges),
    .origin         (core_origin),
    .armed          (core_initialized),
    .report         (report),
    .init_done      (dut.u_slice3.init_done),
    .agc_hold       (dut.u_slice3.agc_hold),
    .hist_req_ready (dut.u_slice3.hist_req_ready),
    .hist_rsp_valid (dut.u_slice3.hist_rsp_valid),
    .hist_rsp_data  (dut.u_slice3.hist_rsp_data),
    .hist_rsp_last  (dut.u_slice3.hist_rsp_last),
    .evt_valid      (dut.u_slice3.evt_valid),
    .evt_data       (dut.u_slice3.evt_data),
    .cfg_out_valid  (dut.u_slice3.cfg_out_valid),
    .cfg_out_write  (dut.u_slice3.cfg_out_write),
    .cfg_out_addr   (dut.u_slice3.cfg_out_addr),
    .cfg_out_wdata  (dut.u_slice3.cfg_out_wdata),
    .cfg_out_rdata  (dut.u_slice3.cfg_out_rdata),
    .cfg_out_hit    (dut.u_slice3.cfg_out_hit),
    .scan_out       (dut.u_slice3.scan_out)
  );

  reset_x_classifier_watch #(.PREFIX("u_classifier")) w_classifier (
    .clk             (core_clk),
    .edges           (core_edges),
    .origin          (core_origin),
    .armed           (core_initialized),
    .report          (report),
    .init_done       (dut.u_classifier.init_done),
    .hist_req_valid  ({dut.u_classifier.hist3_req_valid, dut.u_classifier.hist2_req_valid,
                       dut.u_classifier.hist1_req_valid, dut.u_classifier.hist0_req_valid}),
    .hist_req_slot   ({dut.u_classifier.hist3_req_slot, dut.u_classifier.hist2_req_slot,
                       dut.u_classifier.hist1_req_slot, dut.u_classifier.hist0_req_slot}),
    .hist_req_clear  ({dut.u_classifier.hist3_req_clear, dut.u_classifier.hist2_req_clear,
                       dut.u_classifier.hist1_req_clear, dut.u_classifier.hist0_req_clear}),
    .dwell_valid     (dut.u_classifier.dwell_valid),
    .dwell_slot      (dut.u_classifier.dwell_slot),
    .retune_valid    (dut.u_classifier.retune_valid),
    .retune_position (dut.u_classifier.retune_position),
    .det_valid       (dut.u_classifier.det_valid),
    .det_data        (dut.u_classifier.det_data),
    .cfg_out_valid   (dut.u_classifier.cfg_out_valid),
    .cfg_out_write   (dut.u_classifier.cfg_out_write),
    .cfg_out_addr    (dut.u_classifier.cfg_out_addr),
    .cfg_out_wdata   (dut.u_classifier.cfg_out_wdata),
    .cfg_out_rdata   (dut.u_classifier.cfg_out_rdata),
    .cfg_out_hit     (dut.u_classifier.cfg_out_hit),
    .scan_out        (dut.u_classifier.scan_out)
  );

endmodule
