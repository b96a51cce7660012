module cls_confidence (
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             init_done,

  input  logic             start,
  output logic             busy,
  input  logic [7:0][4:0]  lane_channel,
  input  logic [7:0][3:0]  lane_match,

  input  logic [15:0]      dwell_count,
  input  logic [3:0]       decay_shift,
  input  logic [15:0]      conf_threshold,
  input  logic [3:0][15:0] tmpl_weight,
  input  logic [31:0]      timestamp,

  input  logic             report_busy,
  output logic             report_valid,
  output logic [63:0]      report_data,

  input  logic             stat_req,
  input  logic [6:0]       stat_index,
  output logic             stat_ack,
  output logic [63:0]      stat_rdata
);

  typedef enum logic [3:0] {
    ZERO,
    IDLE,
    READ,
    CAPTURE,
    GAP,
    SHIFT,
    DECAY,
    UPDATE,
    COMPARE,
    WRITE
  } state_t;

  state_t      state_q;
  logic [6:0]  zero_index_q;
  logic [4:0]  step_q;
  logic        stat_pending_q;
  logic        stat_grant;

  logic [2:0]  lane;
  logic [1:0]  template_index;
  logic [6:0]  entry_index;

  assign lane           = step_q[4:2];
  assign template_index = step_q[1:0];
  assign entry_index    = {lane_channel[lane], template_index};

  assign stat_grant = stat_req && !stat_pending_q && (state_q == IDLE || state_q == READ);

  // entry sequence
  // a register read is served between entries, and no entry starts while a
  // detection report waits, so matching holds until the report is taken
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q      <= ZERO;
      zero_index_q <= '0;
      step_q       <= '0;
      init_done    <= 1'b0;
    end else begin
      case (state_q)
        ZERO: begin
          zero_index_q <= zero_index_q + 7'd1;
          if (zero_index_q == 7'd127) begin
            state_q   <= IDLE;
            init_done <= 1'b1;
          end
        end
        IDLE: begin
          if (start) begin
            state_q <= READ;
            step_q  <= '0;
          end
        end
        READ: begin
          if (!stat_grant && !report_busy) begin
            state_q <= CAPTURE;
          end
        end
        CAPTURE: begin
          state_q <= GAP;
        end
        GAP: begin
          state_q <= SHIFT;
        end
        SHIFT: begin
          state_q <= DECAY;
        end
        DECAY: begin
          state_q <= UPDATE;
        end
        UPDATE: begin
          state_q <= COMPARE;
        end
        COMPARE: begin
          state_q <= WRITE;
        end
        WRITE: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd31) begin
            state_q <= IDLE;
          end else begin
            state_q <= READ;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

  // statistics sram
  logic        stat_ce;
  logic        stat_we;
  logic [6:0]  stat_addr;
  logic [63:0] stat_wdata;
  logic [63:0] stat_sram_rdata;
  logic [15:0] updated_q;

  always_comb begin
    stat_ce    = 1'b0;
    stat_we    = 1'b0;
    stat_addr  = entry_index;
    stat_wdata = {timestamp, dwell_count, updated_q};
    if (state_q == ZERO) begin
      stat_ce    = 1'b1;
      stat_we    = 1'b1;
      stat_addr  = zero_index_q;
      stat_wdata = '0;
    end else if (stat_grant) begin
      stat_ce   = 1'b1;
      stat_addr = stat_index;
    end else if (state_q == READ && !report_busy) begin
      stat_ce = 1'b1;
    end else if (state_q == WRITE) begin
      stat_ce = 1'b1;
      stat_we = 1'b1;
    end
  end

  dfs_sram_128x64 u_stat_sram (
    .clk   (core_clk),
    .ce    (stat_ce),
    .we    (stat_we),
    .addr  (stat_addr),
    .wdata (stat_wdata),
    .rdata (stat_sram_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_pending_q <= 1'b0;
    end else begin
      stat_pending_q <= stat_grant;
    end
  end

  assign stat_ack   = stat_pending_q;
  assign stat_rdata = stat_sram_rdata;

  // decay and update
  logic [15:0] confidence_q;
  logic [15:0] last_dwell_q;
  logic [15:0] weight_q;
  logic        matched_q;
  logic [15:0] missed_raw_q;
  logic        same_dwell_q;
  logic [4:0]  halvings_q;
  logic [15:0] decayed_q;
  logic        below_q;
  logic        detect_q;
  logic [31:0] match_bits;
  logic [15:0] missed;
  logic [15:0] missed_steps;
  logic [16:0] raised;

  assign match_bits   = lane_match;
  assign missed       = same_dwell_q ? 16'd0 : missed_raw_q;
  assign missed_steps = missed >> decay_shift;
  assign raised       = {1'b0, decayed_q} + {1'b0, weight_q};

  always_ff @(posedge core_clk) begin
    case (state_q)
      CAPTURE: begin
        confidence_q <= stat_sram_rdata[15:0];
        last_dwell_q <= stat_sram_rdata[31:16];
        weight_q     <= tmpl_weight[template_index];
        matched_q    <= match_bits[step_q];
      end
      GAP: begin
        // dwell_count + ~last is dwell_count - last - 1
        missed_raw_q <= dwell_count + ~last_dwell_q;
        same_dwell_q <= (dwell_count == last_dwell_q);
      end
      SHIFT: begin
        halvings_q <= (missed_steps > 16'd16) ? 5'd16 : missed_steps[4:0];
      end
      DECAY: begin
        decayed_q <= halvings_q[4] ? 16'd0 : (confidence_q >> halvings_q[3:0]);
      end
      UPDATE: begin
        below_q <= (decayed_q < conf_threshold);
        if (matched_q) begin
          updated_q <= raised[16] ? 16'hFFFF : raised[15:0];
        end else begin
          updated_q <= decayed_q;
        end
      end
      COMPARE: begin
        detect_q <= below_q && (updated_q >= conf_threshold);
      end
      default: begin
      end
    endcase
  end

  assign report_valid = (state_q == WRITE) && detect_q;
  assign report_data  = {5'd0, lane_channel[lane], template_index, updated_q, timestamp, 4'd0};

endmodule
