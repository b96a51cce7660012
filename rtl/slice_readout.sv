module slice_readout (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             init_done,

  input  logic             req_valid,
  input  logic [2:0]       req_slot,
  input  logic             req_clear,
  output logic             req_ready,

  output logic             hold_binning,
  output logic             readout_busy,
  input  logic             lb_busy,
  input  logic             dispatch_empty,
  input  logic [3:0]       bank_idle,

  output logic             rd_valid,
  output logic             rd_clear,
  output logic [7:0]       rd_addr,
  input  logic [3:0][31:0] rd_data,

  output logic             rsp_valid,
  output logic [63:0]      rsp_data,
  output logic             rsp_last,

  input  logic             perf_start_clear,
  input  logic             perf_cycles_clear,
  output logic [15:0]      perf_rd_start,
  output logic [15:0]      perf_rd_cycles
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    READ
  } state_t;

  state_t      state;
  logic [6:0]  step;
  logic [2:0]  slot;
  logic        clear;
  logic [63:0] high_halves;

  logic        port_active;
  logic        capture;
  logic        emit_high;

  logic [7:0]  start_count;
  logic [7:0]  span_count;
  logic [7:0]  start_last;
  logic [7:0]  span_last;

  assign req_ready    = state == IDLE && init_done;
  assign readout_busy = state != IDLE;

  // A request stops new events at the queue. Events already past it are
  // binned, and every bank drains, before the first read.
  assign port_active  = state == READ && !step[6];
  assign hold_binning = state == DRAIN || port_active;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      step  <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (req_valid && req_ready)
            state <= DRAIN;
        end
        DRAIN: begin
          step <= 7'd0;
          if (!lb_busy && dispatch_empty && &bank_idle)
            state <= READ;
        end
        READ: begin
          step <= step + 7'd1;
          if (step == 7'd64)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_valid && req_ready) begin
      slot  <= req_slot;
      clear <= req_clear;
    end
  end

  // bank port
  // Even steps read word step/2 of the slot, odd steps write it back as
  // zero when the request clears.
  assign rd_valid = port_active && (!step[0] || clear);
  assign rd_clear = step[0];
  assign rd_addr  = {slot, step[5:1]};

  // beats
  assign capture   = state == READ && step[0];
  assign emit_high = state == READ && !step[0] && step != 7'd0;
  assign rsp_valid = capture || emit_high;
  assign rsp_last  = state == READ && step == 7'd64;
  assign rsp_data  = capture ? {rd_data[3][15:0], rd_data[2][15:0], rd_data[1][15:0], rd_data[0][15:0]} : high_halves;

  always_ff @(posedge core_clk) begin
    if (capture)
      high_halves <= {rd_data[3][31:16], rd_data[2][31:16], rd_data[1][31:16], rd_data[0][31:16]};
  end

  // measurements
  // The link pins add one register each way, so the start count begins at
  // 3 in the cycle after the request was taken here.
  always_ff @(posedge core_clk) begin
    if (state == IDLE)
      start_count <= 8'd3;
    else if (start_count != 8'hFF)
      start_count <= start_count + 8'd1;
  end

  always_ff @(posedge core_clk) begin
    if (capture && step == 7'd1)
      span_count <= 8'd2;
    else if (span_count != 8'hFF)
      span_count <= span_count + 8'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_last <= 8'd0;
      span_last  <= 8'd0;
    end else begin
      if (capture && step == 7'd1)
        start_last <= start_count;
      else if (perf_start_clear)
        start_last <= 8'd0;
      if (rsp_last)
        span_last <= span_count;
      else if (perf_cycles_clear)
        span_last <= 8'd0;
    end
  end

  assign perf_rd_start  = {8'd0, start_last};
  assign perf_rd_cycles = {8'd0, span_last};

endmodule
