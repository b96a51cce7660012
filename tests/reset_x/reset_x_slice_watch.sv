module reset_x_slice_watch #(
  parameter PREFIX = ""
) (
  input logic        clk,
  input int          edges,
  input int          origin,
  input logic        armed,
  input logic        report,

  input logic        init_done,
  input logic [1:0]  agc_hold,
  input logic        hist_req_ready,
  input logic        hist_rsp_valid,
  input logic [63:0] hist_rsp_data,
  input logic        hist_rsp_last,
  input logic        evt_valid,
  input logic [15:0] evt_data,
  input logic        cfg_out_valid,
  input logic        cfg_out_write,
  input logic [9:0]  cfg_out_addr,
  input logic [31:0] cfg_out_wdata,
  input logic [31:0] cfg_out_rdata,
  input logic        cfg_out_hit,
  input logic [9:0]  scan_out
);

  // zero walk finished
  reset_x_watch #(.SCOPE(PREFIX), .NAME("init_done"), .KIND("init")) w_init_done (
    .*, .qualifier(1'b1), .value(init_done));

  // controls
  reset_x_watch #(.SCOPE(PREFIX), .NAME("agc_hold"), .WIDTH(2)) w_agc_hold (
    .*, .qualifier(1'b1), .value(agc_hold));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist_req_ready")) w_hist_req_ready (
    .*, .qualifier(1'b1), .value(hist_req_ready));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist_rsp_valid")) w_hist_rsp_valid (
    .*, .qualifier(1'b1), .value(hist_rsp_valid));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist_rsp_last")) w_hist_rsp_last (
    .*, .qualifier(1'b1), .value(hist_rsp_last));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("evt_valid")) w_evt_valid (
    .*, .qualifier(1'b1), .value(evt_valid));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("cfg_out_valid")) w_cfg_out_valid (
    .*, .qualifier(1'b1), .value(cfg_out_valid));

  // data under its valid
  reset_x_watch #(.SCOPE(PREFIX), .NAME("hist_rsp_data"), .KIND("data"), .VALID("hist_rsp_valid"), .WIDTH(64)) w_hist_rsp_data (
    .*, .qualifier(hist_rsp_valid), .value(hist_rsp_data));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("evt_data"), .KIND("data"), .VALID("evt_valid"), .WIDTH(16)) w_evt_data (
    .*, .qualifier(evt_valid), .value(evt_data));
  reset_x_watch #(.SCOPE(PREFIX), .NAME("cfg_out_fields"), .KIND("data"), .VALID("cfg_out_valid"), .WIDTH(76)) w_cfg_out_fields (
    .*, .qualifier(cfg_out_valid), .value({cfg_out_write, cfg_out_addr, cfg_out_wdata, cfg_out_rdata, cfg_out_hit}));

  // scan outputs are tied low until the chains are stitched
  reset_x_watch #(.SCOPE(PREFIX), .NAME("scan_out"), .KIND("data"), .WIDTH(10)) w_scan_out (
    .*, .qualifier(1'b1), .value(scan_out));

endmodule
