module slice_hist_bank (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        inc_valid,
  output logic        inc_ready,
  input  logic [7:0]  inc_addr,
  input  logic        inc_half,

  input  logic        rd_valid,
  input  logic        rd_clear,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        dbg_req,
  input  logic [7:0]  dbg_addr,
  input  logic        dbg_half,
  output logic        dbg_ack,
  output logic [15:0] dbg_data,

  output logic        bank_idle,
  output logic        init_done
);

  logic        walk_active;
  logic [7:0]  walk_addr;

  logic        req_valid;
  logic [7:0]  req_addr;
  logic        req_half;

  logic        fetch_valid;
  logic [7:0]  fetch_addr;
  logic        fetch_half;

  logic        word_valid;
  logic        word_dirty;
  logic [7:0]  word_addr;
  logic [31:0] word_data;

  logic        dbg_pending;
  logic        dbg_waiting;
  logic        dbg_high;

  logic        merge;
  logic        issue_read;
  logic        issue_write;
  logic        consume;
  logic        dbg_start;

  logic [31:0] sram_rdata;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;

  logic [31:0] bump_source;
  logic        bump_high;
  logic [15:0] low_next;
  logic [15:0] high_next;

  assign init_done = !walk_active;
  assign bank_idle = !walk_active && !req_valid && !fetch_valid && !word_dirty;

  // port schedule
  // A fetched word reaches the merge register one cycle after its read,
  // while the port writes back the word it replaces. A request for the word
  // still in flight waits that cycle and then merges.
  always_comb begin
    merge       = 1'b0;
    issue_read  = 1'b0;
    issue_write = 1'b0;
    if (fetch_valid) begin
      if (word_dirty)
        issue_write = 1'b1;
      else if (req_valid && req_addr != fetch_addr)
        issue_read = 1'b1;
    end else if (req_valid) begin
      if (word_valid && req_addr == word_addr)
        merge = 1'b1;
      else
        issue_read = 1'b1;
    end else if (word_dirty) begin
      issue_write = 1'b1;
    end
  end

  // A waiting register read holds off new increments, so that the bank
  // drains within a few cycles and the read never waits on binning traffic.
  assign consume     = merge || issue_read;
  assign dbg_waiting = dbg_req && !dbg_pending;
  assign inc_ready   = !walk_active && !dbg_waiting && (!req_valid || consume);
  assign dbg_start   = dbg_waiting && bank_idle && !rd_valid;

  // request register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      req_valid <= 1'b0;
    else if (inc_valid && inc_ready)
      req_valid <= 1'b1;
    else if (consume)
      req_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (inc_valid && inc_ready) begin
      req_addr <= inc_addr;
      req_half <= inc_half;
    end
  end

  // read in flight
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= issue_read;
  end

  always_ff @(posedge core_clk) begin
    if (issue_read) begin
      fetch_addr <= req_addr;
      fetch_half <= req_half;
    end
  end

  // saturating increment
  assign bump_source = fetch_valid ? sram_rdata : word_data;
  assign bump_high   = fetch_valid ? fetch_half : req_half;

  always_comb begin
    low_next  = bump_source[15:0];
    high_next = bump_source[31:16];
    if (bump_high && high_next != 16'hFFFF)
      high_next = high_next + 16'd1;
    if (!bump_high && low_next != 16'hFFFF)
      low_next = low_next + 16'd1;
  end

  // merge register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_dirty <= 1'b0;
    end else begin
      if (rd_valid)
        word_valid <= 1'b0;
      else if (fetch_valid)
        word_valid <= 1'b1;
      if (fetch_valid || merge)
        word_dirty <= 1'b1;
      else if (issue_write)
        word_dirty <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch_valid)
      word_addr <= fetch_addr;
    if (fetch_valid || merge)
      word_data <= {high_next, low_next};
  end

  // zero walk
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_active <= 1'b1;
      walk_addr   <= 8'd0;
    end else if (walk_active) begin
      walk_addr <= walk_addr + 8'd1;
      if (walk_addr == 8'hFF)
        walk_active <= 1'b0;
    end
  end

  // register read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      dbg_pending <= 1'b0;
    else
      dbg_pending <= dbg_start;
  end

  always_ff @(posedge core_clk) begin
    if (dbg_start)
      dbg_high <= dbg_half;
  end

  assign dbg_ack  = dbg_pending;
  assign dbg_data = !dbg_pending ? 16'd0 : dbg_high ? sram_rdata[31:16] : sram_rdata[15:0];

  // sram port
  // The readout and the register read only take the port while the bank is
  // idle, so they never meet an increment here.
  assign sram_ce = walk_active || rd_valid || dbg_start || issue_read || issue_write;
  assign sram_we = walk_active || (rd_valid && rd_clear) || issue_write;

  always_comb begin
    if (walk_active)
      sram_addr = walk_addr;
    else if (rd_valid)
      sram_addr = rd_addr;
    else if (dbg_start)
      sram_addr = dbg_addr;
    else if (issue_write)
      sram_addr = word_addr;
    else
      sram_addr = req_addr;
  end

  assign sram_wdata = issue_write ? word_data : 32'd0;
  assign rd_data    = sram_rdata;

  dfs_sram_256x32 u_sram (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

endmodule
