module dfs_timestamp (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] ts_value
);

  logic [31:0] count_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 32'd1;
    end
  end

  // one register after the counter, as the samples have one after the pins
  always_ff @(posedge core_clk) begin
    ts_value <= count_q;
  end

endmodule
