module dfs_lane_capture (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [7:0]  fe_valid,
  input  logic [95:0] fe_i,
  input  logic [95:0] fe_q,
  input  logic        fe_retune_done,
  output logic [7:0]  fe_agc_hold,
  output logic        fe_retune_valid,
  output logic [6:0]  fe_retune_position,

  output logic [7:0]  smp_valid,
  output logic [95:0] smp_i,
  output logic [95:0] smp_q,
  output logic        smp_retune_start,
  output logic        smp_retune_done,
  input  logic [7:0]  agc_hold,
  input  logic        retune_valid,
  input  logic [6:0]  retune_position
);

  // input registers
  always_ff @(posedge core_clk) begin
    smp_valid       <= fe_valid;
    smp_i           <= fe_i;
    smp_q           <= fe_q;
    smp_retune_done <= fe_retune_done;
  end

  // output registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fe_agc_hold     <= '0;
      fe_retune_valid <= 1'b0;
    end else begin
      fe_agc_hold     <= agc_hold;
      fe_retune_valid <= retune_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fe_retune_position <= retune_position;
  end

  // The marker is taken from the output register, so it reaches the slices
  // together with the samples that were at the pins with fe_retune_valid.
  always_ff @(posedge core_clk) begin
    smp_retune_start <= fe_retune_valid;
  end

endmodule
