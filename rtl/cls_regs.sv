module cls_regs (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              init_done,

  input  logic              cfg_in_valid,
  input  logic              cfg_in_write,
  input  logic [9:0]        cfg_in_addr,
  input  logic [31:0]       cfg_in_wdata,
  input  logic              cfg_in_hit,
  output logic              own,
  output logic              response_valid,
  output logic              response_write,
  output logic [9:0]        response_addr,
  output logic [31:0]       response_wdata,
  output logic [31:0]       response_rdata,

  output logic              sched_enable,
  output logic              clear_on_read,
  output logic [7:0]        num_pos,
  output logic [31:0]       dwell_cycles,
  output logic [15:0]       serve,
  output logic [3:0]        decay_shift,
  output logic [15:0]       conf_threshold,
  output logic [15:0]       harm_min,
  output logic [3:0][7:0]   tmpl_pri_lo,
  output logic [3:0][7:0]   tmpl_pri_hi,
  output logic [3:0]        tmpl_need_harmonic,
  output logic [3:0][15:0]  tmpl_min,
  output logic [3:0][15:0]  tmpl_weight,
  output logic [31:0][7:0]  share,

  output logic              manual_retune,
  output logic              manual_read,
  output logic [6:0]        manual_position,

  output logic              plan_req,
  output logic              plan_write,
  output logic [6:0]        plan_index,
  output logic [63:0]       plan_wdata,
  input  logic              plan_ack,
  input  logic [63:0]       plan_rdata,

  output logic              stat_req,
  output logic [6:0]        stat_index,
  input  logic              stat_ack,
  input  logic [63:0]       stat_rdata,

  input  logic [6:0]        cur_position,
  input  logic              dwell_active,
  input  logic [15:0]       dwell_count,
  input  logic              busy,
  input  logic [31:0][15:0] deficit,
  input  logic              detection_sent
);

  // address decode
  function automatic logic listed(input logic [9:0] addr);
    logic [6:0] offset;
    offset = addr[6:0];
    if (addr[9:8] == 2'b11) begin
      return 1'b1;
    end else if (addr[9:7] != 3'd5) begin
      return 1'b0;
    end else if (offset <= 7'h07) begin
      return 1'b1;
    end else if (offset <= 7'h17) begin
      return offset[1:0] != 2'd3;
    end else if (offset >= 7'h20 && offset <= 7'h3F) begin
      return 1'b1;
    end else if (offset >= 7'h40 && offset <= 7'h43) begin
      return 1'b1;
    end else if (offset >= 7'h48 && offset <= 7'h4A) begin
      return 1'b1;
    end else if (offset >= 7'h50 && offset <= 7'h6F) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  assign own = cfg_in_valid && !cfg_in_hit && init_done && listed(cfg_in_addr);

  // access sequence
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    EXECUTE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic [31:0] plan_low_q;
  logic [31:0] index_select_q;
  logic        template_access_q;
  logic        share_access_q;
  logic        deficit_access_q;
  logic [1:0]  template_index_q;
  logic [6:0]  in_offset;
  logic [31:0] read_value;
  logic [31:0] read_value_q;

  logic [6:0]  offset;
  logic        window;
  logic        execute;
  logic        write_strobe;
  logic        plan_access;
  logic        stat_access;

  assign offset       = addr_q[6:0];
  assign window       = addr_q[8];
  assign execute      = (state_q == EXECUTE);
  assign write_strobe = execute && write_q && !window;
  assign plan_access  = window && !(write_q && !addr_q[0]);
  assign stat_access  = !window && !write_q && (offset == 7'h49 || offset == 7'h4A);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q  <= IDLE;
      plan_req <= 1'b0;
      stat_req <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (own) begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (plan_access) begin
            plan_req <= 1'b1;
            state_q  <= WAIT;
          end else if (stat_access) begin
            stat_req <= 1'b1;
            state_q  <= WAIT;
          end else begin
            state_q <= RESPOND;
          end
        end
        WAIT: begin
          if (plan_ack) begin
            plan_req <= 1'b0;
            state_q  <= RESPOND;
          end
          if (stat_ack) begin
            stat_req <= 1'b0;
            state_q  <= RESPOND;
          end
        end
        RESPOND: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // field groups are decoded at capture to keep the read mux shallow
  assign in_offset = cfg_in_addr[6:0];

  always_ff @(posedge core_clk) begin
    if (state_q == IDLE && own) begin
      write_q           <= cfg_in_write;
      addr_q            <= cfg_in_addr;
      wdata_q           <= cfg_in_wdata;
      index_select_q    <= 32'd1 << cfg_in_addr[4:0];
      template_access_q <= (in_offset >= 7'h08) && (in_offset <= 7'h17);
      share_access_q    <= (in_offset[6:5] == 2'b01);
      deficit_access_q  <= (in_offset >= 7'h50) && (in_offset <= 7'h6F);
      template_index_q  <= in_offset[3:2] - 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (execute) begin
      rdata_q <= write_q ? wdata_q : read_value_q;
    end else if (state_q == WAIT && plan_ack && !write_q) begin
      rdata_q <= addr_q[0] ? plan_rdata[63:32] : plan_rdata[31:0];
    end else if (state_q == WAIT && stat_ack) begin
      rdata_q <= (offset == 7'h4A) ? stat_rdata[63:32] : stat_rdata[31:0];
    end
  end

  always_ff @(posedge core_clk) begin
    read_value_q <= read_value;
  end

  always_ff @(posedge core_clk) begin
    if (execute && window && write_q && !addr_q[0]) begin
      plan_low_q <= wdata_q;
    end
  end

  assign plan_write = write_q;
  assign plan_index = addr_q[7:1];
  assign plan_wdata = {wdata_q, plan_low_q};

  assign response_valid = (state_q == RESPOND);
  assign response_write = write_q;
  assign response_addr  = addr_q;
  assign response_wdata = wdata_q;
  assign response_rdata = rdata_q;

  // control registers
  logic [15:0] det_count_q;
  logic [6:0]  stat_index_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sched_enable   <= 1'b0;
      clear_on_read  <= 1'b0;
      num_pos        <= 8'd1;
      dwell_cycles   <= 32'h0001_0000;
      serve          <= 16'd256;
      decay_shift    <= 4'd2;
      conf_threshold <= 16'd100;
      harm_min       <= 16'd2;
      stat_index_q   <= '0;
    end else if (write_strobe) begin
      case (offset)
        7'h00: begin
          sched_enable  <= wdata_q[0];
          clear_on_read <= wdata_q[1];
        end
        7'h01: num_pos        <= wdata_q[7:0];
        7'h02: dwell_cycles   <= wdata_q;
        7'h03: serve          <= wdata_q[15:0];
        7'h04: decay_shift    <= wdata_q[3:0];
        7'h05: conf_threshold <= wdata_q[15:0];
        7'h06: harm_min       <= wdata_q[15:0];
        7'h48: stat_index_q   <= wdata_q[6:0];
        default: begin
        end
      endcase
    end
  end

  assign stat_index = stat_index_q;

  // manual commands
  assign manual_retune   = write_strobe && offset == 7'h07 && wdata_q[7];
  assign manual_read     = write_strobe && offset == 7'h07 && wdata_q[8];
  assign manual_position = wdata_q[6:0];

  // detection count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      det_count_q <= '0;
    end else if (write_strobe && offset == 7'h42) begin
      det_count_q <= '0;
    end else if (detection_sent && det_count_q != 16'hFFFF) begin
      det_count_q <= det_count_q + 16'd1;
    end
  end

  // template table
  logic template_write;
  logic template_clk;

  assign template_write = write_strobe && template_access_q;

  dfs_clock_gate u_template_gate (
    .clk       (core_clk),
    .enable    (template_write || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (template_clk)
  );

  always_ff @(posedge template_clk) begin
    if (!core_rst_n) begin
      tmpl_pri_lo        <= '0;
      tmpl_pri_hi        <= '0;
      tmpl_need_harmonic <= '0;
      tmpl_min           <= {4{16'hFFFF}};
      tmpl_weight        <= '0;
    end else begin
      case (offset[1:0])
        2'd0: begin
          tmpl_pri_lo[template_index_q]        <= wdata_q[7:0];
          tmpl_pri_hi[template_index_q]        <= wdata_q[15:8];
          tmpl_need_harmonic[template_index_q] <= wdata_q[16];
        end
        2'd1: tmpl_min[template_index_q]    <= wdata_q[15:0];
        2'd2: tmpl_weight[template_index_q] <= wdata_q[15:0];
        default: begin
        end
      endcase
    end
  end

  // channel shares
  logic share_write;
  logic share_clk;

  assign share_write = write_strobe && share_access_q;

  dfs_clock_gate u_share_gate (
    .clk       (core_clk),
    .enable    (share_write || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (share_clk)
  );

  always_ff @(posedge share_clk) begin
    if (!core_rst_n) begin
      share <= '0;
    end else begin
      share[offset[4:0]] <= wdata_q[7:0];
    end
  end

  // read mux
  logic [15:0] deficit_read;
  logic [7:0]  share_read;

  always_comb begin
    deficit_read = '0;
    share_read   = '0;
    for (int c = 0; c < 32; c++) begin
      deficit_read = deficit_read | (deficit[c] & {16{index_select_q[c ^ 16]}});
      share_read   = share_read | (share[c] & {8{index_select_q[c]}});
    end
  end

  always_comb begin
    read_value = '0;
    if (template_access_q) begin
      case (offset[1:0])
        2'd0: read_value = {15'd0, tmpl_need_harmonic[template_index_q], tmpl_pri_hi[template_index_q], tmpl_pri_lo[template_index_q]};
        2'd1: read_value = {16'd0, tmpl_min[template_index_q]};
        2'd2: read_value = {16'd0, tmpl_weight[template_index_q]};
        default: read_value = '0;
      endcase
    end else if (share_access_q) begin
      read_value = {24'd0, share_read};
    end else if (deficit_access_q) begin
      read_value = {16'd0, deficit_read};
    end else begin
      case (offset)
        7'h00: read_value = {30'd0, clear_on_read, sched_enable};
        7'h01: read_value = {24'd0, num_pos};
        7'h02: read_value = dwell_cycles;
        7'h03: read_value = {16'd0, serve};
        7'h04: read_value = {28'd0, decay_shift};
        7'h05: read_value = {16'd0, conf_threshold};
        7'h06: read_value = {16'd0, harm_min};
        7'h40: read_value = {23'd0, dwell_active, 1'b0, cur_position};
        7'h41: read_value = {16'd0, dwell_count};
        7'h42: read_value = {16'd0, det_count_q};
        7'h43: read_value = {30'd0, busy, init_done};
        7'h48: read_value = {25'd0, stat_index_q};
        default: read_value = '0;
      endcase
    end
  end

endmodule
