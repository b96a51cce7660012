module reset_x_classifier_watch #(
  parameter PREFIX = ""
) (
  input logic        clk,
  input int          edges,
  input int          origin,
  input logic        armed,
  input logic        report,

  input logic        init_done,
  input logic [3:0]  hist_req_valid,
  input logic [11:0] hist_req_slot,
  input logic [3:0]  hist_req_clear,
  input logic        dwell_valid,
  input logic [23:0] dwell_slot,
  input logic        retune_valid,
  input logic [6:0]  retune_position,
  input logic        det_valid,
  input logic [63:0] det_data,
  input logic        cfg_out_valid,
  input logic        cfg_out_write,
  input logic [9:0]  cfg_out_addr,
  input logic [31:0] cfg_out_wdata,
  input logic [31:0] cfg_out_rdata,
  input logic        cfg_out_hit,
  input logic [7:0]  scan_out
);

  // statistics SRAM zeroed
  reset_x_watch #(.SCOPE(PREFIX), .NAME("init_done"), .KIND("init")) w_init_done (
    .*, .qualifier(1'b1), .value(init_done));

  // controls
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist0_req_valid")) w_hist0_req_valid (
    .*, .qualifier(1'b1), .value(hist_req_valid[0]));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist1_req_valid")) w_hist1_req_valid (
    .*, .qualifier(1'b1), .value(hist_req_valid[1]));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist2_req_valid")) w_hist2_req_valid (
    .*, .qualifier(1'b1), .value(hist_req_valid[2]));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist3_req_valid")) w_hist3_req_valid (
    .*, .qualifier(1'b1), .value(hist_req_valid[3]));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("dwell_valid")) w_dwell_valid (
    .*, .qualifier(1'b1), .value(dwell_valid));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("retune_valid")) w_retune_valid (
    .*, .qualifier(1'b1), .value(retune_valid));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("det_valid")) w_det_valid (
    .*, .qualifier(1'b1), .value(det_valid));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("cfg_out_valid")) w_cfg_out_valid (
    .*, .qualifier(1'b1), .value(cfg_out_valid));

  // data under its valid
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist0_req_fields"), .KIND("data"), .VALID("hist0_req_valid"), .WIDTH(4)) w_hist0_req_fields (
    .*, .qualifier(hist_req_valid[0]), .value({hist_req_clear[0], hist_req_slot[2:0]}));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist1_req_fields"), .KIND("data"), .VALID("hist1_req_valid"), .WIDTH(4)) w_hist1_req_fields (
    .*, .qualifier(hist_req_valid[1]), .value({hist_req_clear[1], hist_req_slot[5:3]}));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist2_req_fields"), .KIND("data"), .VALID("hist2_req_valid"), .WIDTH(4)) w_hist2_req_fields (
    .*, .qualifier(hist_req_valid[2]), .value({hist_req_clear[2], hist_req_slot[8:6]}));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist3_req_fields"), .KIND("data"), .VALID("hist3_req_valid"), .WIDTH(4)) w_hist3_req_fields (
    .*, .qualifier(hist_req_valid[3]), .value({hist_req_clear[3], hist_req_slot[11:9]}));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("dwell_slot"), .KIND("data"), .VALID("dwell_valid"), .WIDTH(24)) w_dwell_slot (
    .*, .qualifier(dwell_valid), .value(dwell_slot));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("retune_position"), .KIND("data"), .VALID("retune_valid"), .WIDTH(7)) w_retune_position (
    .*, .qualifier(retune_valid), .value(retune_position));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("det_data"), .KIND("data"), .VALID("det_valid"), .WIDTH(64)) w_det_data (
    .*, .qualifier(det_valid), .value(det_data));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("cfg_out_fields"), .KIND("data"), .VALID("cfg_out_valid"), .WIDTH(76)) w_cfg_out_fields (
    .*, .qualifier(cfg_out_valid), .value({cfg_out_write, cfg_out_addr, cfg_out_wdata, cfg_out_rdata, cfg_out_hit}));

  reset_x_watch #(.SCOPE(PREFIX), .NAME("scan_out"), .KIND("data"), .WIDTH(8)) w_scan_out (
    .*, .qualifier(1'b1), .value(scan_out));

endmodule
