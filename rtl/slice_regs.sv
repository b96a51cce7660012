module slice_regs #(
  parameter int LOOKBACK_DEPTH = 16
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [1:0]       slice_index,

  input  logic             cfg_in_valid,
  input  logic             cfg_in_write,
  input  logic [9:0]       cfg_in_addr,
  input  logic [31:0]      cfg_in_wdata,
  input  logic [31:0]      cfg_in_rdata,
  input  logic             cfg_in_hit,
  output logic             cfg_out_valid,
  output logic             cfg_out_write,
  output logic [9:0]       cfg_out_addr,
  output logic [31:0]      cfg_out_wdata,
  output logic [31:0]      cfg_out_rdata,
  output logic             cfg_out_hit,

  output logic [3:0]       trail_shift,
  output logic [3:0]       lead_shift,
  output logic [3:0]       floor_shift,
  output logic [23:0]      floor_min,
  output logic [11:0]      max_width,
  output logic [11:0]      settle,
  output logic [23:0]      floor_init,
  output logic [23:0]      bin_base,
  output logic [3:0]       bin_shift,
  output logic [31:0]      expire_age,

  input  logic             init_done,
  input  logic             readout_busy,
  input  logic             bin_backlog,

  input  logic             evt_drop,
  input  logic             bin_lost,

  input  logic [15:0]      perf_bin_lat,
  input  logic [15:0]      perf_bin_drain,
  input  logic [15:0]      perf_accept,
  input  logic [15:0]      perf_rd_start,
  input  logic [15:0]      perf_rd_cycles,
  output logic             perf_bin_lat_clear,
  output logic             perf_bin_drain_clear,
  output logic             perf_accept_clear,
  output logic             perf_rd_start_clear,
  output logic             perf_rd_cycles_clear,

  output logic             dbg_req,
  output logic [2:0]       dbg_slot,
  output logic [7:0]       dbg_bin,
  input  logic             dbg_ack,
  input  logic [15:0]      dbg_data,

  input  logic [7:0][23:0] floor_rd0,
  input  logic [7:0][23:0] floor_rd1,
  input  logic [7:0][5:0]  slot_count,
  input  logic [7:0][4:0]  slot_wptr
);

  localparam logic [6:0] OFFSET_SLICE_ID       = 7'h00;
  localparam logic [6:0] OFFSET_DET_CTRL       = 7'h01;
  localparam logic [6:0] OFFSET_FLOOR_MIN      = 7'h02;
  localparam logic [6:0] OFFSET_MAX_WIDTH      = 7'h03;
  localparam logic [6:0] OFFSET_SETTLE         = 7'h04;
  localparam logic [6:0] OFFSET_FLOOR_INIT     = 7'h05;
  localparam logic [6:0] OFFSET_BIN_BASE       = 7'h06;
  localparam logic [6:0] OFFSET_BIN_SHIFT      = 7'h07;
  localparam logic [6:0] OFFSET_EVT_DROP       = 7'h08;
  localparam logic [6:0] OFFSET_BIN_LOST       = 7'h09;
  localparam logic [6:0] OFFSET_PERF_BIN_LAT   = 7'h0A;
  localparam logic [6:0] OFFSET_PERF_BIN_DRAIN = 7'h0B;
  localparam logic [6:0] OFFSET_PERF_ACCEPT    = 7'h0C;
  localparam logic [6:0] OFFSET_PERF_RD_START  = 7'h0D;
  localparam logic [6:0] OFFSET_PERF_RD_CYCLES = 7'h0E;
  localparam logic [6:0] OFFSET_STATUS         = 7'h0F;
  localparam logic [6:0] OFFSET_HIST_ADDR      = 7'h10;
  localparam logic [6:0] OFFSET_HIST_DATA      = 7'h11;
  localparam logic [6:0] OFFSET_FLOOR          = 7'h18;
  localparam logic [6:0] OFFSET_QCOUNT         = 7'h30;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_DEBUG,
    ACCESS_DONE
  } access_state_t;

  // decode

  logic [6:0] in_offset;
  logic       in_region;
  logic       in_listed;
  logic       in_take;

  assign in_offset = cfg_in_addr[6:0];
  assign in_region = cfg_in_addr[9:7] == 3'(slice_index) + 3'd1;
  assign in_listed = in_offset <= OFFSET_HIST_DATA
                  || (in_offset >= OFFSET_FLOOR && in_offset < OFFSET_FLOOR + 7'd16)
                  || (in_offset >= OFFSET_QCOUNT && in_offset < OFFSET_QCOUNT + 7'd8);
  assign in_take   = cfg_in_valid && in_region && in_listed;

  // own access

  access_state_t access_state;
  logic          access_write;
  logic [9:0]    access_addr;
  logic [31:0]   access_wdata;
  logic [31:0]   access_rdata;
  logic [6:0]    offset;
  logic          execute;
  logic          write_strobe;
  logic [31:0]   read_value;

  assign offset       = access_addr[6:0];
  assign execute      = access_state == ACCESS_EXECUTE;
  assign write_strobe = execute && access_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_state <= ACCESS_IDLE;
      dbg_req      <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (in_take) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (!access_write && offset == OFFSET_HIST_DATA) begin
            access_state <= ACCESS_DEBUG;
            dbg_req      <= 1'b1;
          end else begin
            access_state <= ACCESS_DONE;
          end
        end
        ACCESS_DEBUG: begin
          if (dbg_ack) begin
            access_state <= ACCESS_DONE;
            dbg_req      <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_state == ACCESS_IDLE && in_take) begin
      access_write <= cfg_in_write;
      access_addr  <= cfg_in_addr;
      access_wdata <= cfg_in_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (execute) begin
      access_rdata <= access_write ? access_wdata : read_value;
    end else if (access_state == ACCESS_DEBUG && dbg_ack) begin
      access_rdata <= {16'd0, dbg_data};
    end
  end

  // chain output

  always_comb begin
    if (access_state == ACCESS_DONE) begin
      cfg_out_valid = 1'b1;
      cfg_out_write = access_write;
      cfg_out_addr  = access_addr;
      cfg_out_wdata = access_wdata;
      cfg_out_rdata = access_rdata;
      cfg_out_hit   = 1'b1;
    end else begin
      cfg_out_valid = cfg_in_valid && !in_take;
      cfg_out_write = cfg_in_write;
      cfg_out_addr  = cfg_in_addr;
      cfg_out_wdata = cfg_in_wdata;
      cfg_out_rdata = cfg_in_rdata;
      cfg_out_hit   = cfg_in_hit;
    end
  end

  // configuration registers

  logic config_write;
  logic config_clk;
  logic [10:0] hist_addr;

  assign config_write = write_strobe
                     && ((offset >= OFFSET_DET_CTRL && offset <= OFFSET_BIN_SHIFT) || offset == OFFSET_HIST_ADDR);

  // the gate opens during reset so that the reset values are loaded
  dfs_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (config_write || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      trail_shift <= 4'h2;
      lead_shift  <= 4'h3;
      floor_shift <= 4'h6;
      floor_min   <= 24'd16;
      max_width   <= 12'd4000;
      settle      <= 12'd40;
      floor_init  <= 24'd64;
      bin_base    <= 24'd0;
      bin_shift   <= 4'd14;
      hist_addr   <= 11'd0;
    end else begin
      case (offset)
        OFFSET_DET_CTRL: begin
          trail_shift <= access_wdata[3:0];
          lead_shift  <= access_wdata[7:4];
          floor_shift <= access_wdata[11:8];
        end
        OFFSET_FLOOR_MIN:  floor_min  <= access_wdata[23:0];
        OFFSET_MAX_WIDTH:  max_width  <= access_wdata[11:0];
        OFFSET_SETTLE:     settle     <= access_wdata[11:0];
        OFFSET_FLOOR_INIT: floor_init <= access_wdata[23:0];
        OFFSET_BIN_BASE:   bin_base   <= access_wdata[23:0];
        OFFSET_BIN_SHIFT:  bin_shift  <= access_wdata[3:0];
        OFFSET_HIST_ADDR:  hist_addr  <= access_wdata[10:0];
        default: begin
        end
      endcase
    end
  end

  assign dbg_bin  = hist_addr[7:0];
  assign dbg_slot = hist_addr[10:8];

  always_ff @(posedge core_clk) begin
    expire_age <= 32'(bin_base) + (32'd256 << bin_shift) - 32'd1;
  end

  // loss counters

  logic [15:0] evt_drop_count;
  logic [15:0] bin_lost_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_drop_count <= '0;
      bin_lost_count <= '0;
    end else begin
      if (write_strobe && offset == OFFSET_EVT_DROP) begin
        evt_drop_count <= '0;
      end else if (evt_drop && evt_drop_count != 16'hFFFF) begin
        evt_drop_count <= evt_drop_count + 16'd1;
      end
      if (write_strobe && offset == OFFSET_BIN_LOST) begin
        bin_lost_count <= '0;
      end else if (bin_lost && bin_lost_count != 16'hFFFF) begin
        bin_lost_count <= bin_lost_count + 16'd1;
      end
    end
  end

  // measurement clears

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      perf_bin_lat_clear   <= 1'b0;
      perf_bin_drain_clear <= 1'b0;
      perf_accept_clear    <= 1'b0;
      perf_rd_start_clear  <= 1'b0;
      perf_rd_cycles_clear <= 1'b0;
    end else begin
      perf_bin_lat_clear   <= write_strobe && offset == OFFSET_PERF_BIN_LAT;
      perf_bin_drain_clear <= write_strobe && offset == OFFSET_PERF_BIN_DRAIN;
      perf_accept_clear    <= write_strobe && offset == OFFSET_PERF_ACCEPT;
      perf_rd_start_clear  <= write_strobe && offset == OFFSET_PERF_RD_START;
      perf_rd_cycles_clear <= write_strobe && offset == OFFSET_PERF_RD_CYCLES;
    end
  end

  // read mux

  logic        floor_lane;
  logic [2:0]  floor_slot;
  logic [2:0]  queue_slot;

  assign floor_lane = offset >= OFFSET_FLOOR + 7'd8;
  assign floor_slot = offset[2:0];
  assign queue_slot = offset[2:0];

  always_comb begin
    read_value = 32'd0;
    case (offset)
      OFFSET_SLICE_ID:       read_value = {11'd0, 5'(LOOKBACK_DEPTH), 6'd0, slice_index, 8'h51};
      OFFSET_DET_CTRL:       read_value = {20'd0, floor_shift, lead_shift, trail_shift};
      OFFSET_FLOOR_MIN:      read_value = {8'd0, floor_min};
      OFFSET_MAX_WIDTH:      read_value = {20'd0, max_width};
      OFFSET_SETTLE:         read_value = {20'd0, settle};
      OFFSET_FLOOR_INIT:     read_value = {8'd0, floor_init};
      OFFSET_BIN_BASE:       read_value = {8'd0, bin_base};
      OFFSET_BIN_SHIFT:      read_value = {28'd0, bin_shift};
      OFFSET_EVT_DROP:       read_value = {16'd0, evt_drop_count};
      OFFSET_BIN_LOST:       read_value = {16'd0, bin_lost_count};
      OFFSET_PERF_BIN_LAT:   read_value = {16'd0, perf_bin_lat};
      OFFSET_PERF_BIN_DRAIN: read_value = {16'd0, perf_bin_drain};
      OFFSET_PERF_ACCEPT:    read_value = {16'd0, perf_accept};
      OFFSET_PERF_RD_START:  read_value = {16'd0, perf_rd_start};
      OFFSET_PERF_RD_CYCLES: read_value = {16'd0, perf_rd_cycles};
      OFFSET_STATUS:         read_value = {29'd0, bin_backlog, readout_busy, init_done};
      OFFSET_HIST_ADDR:      read_value = {21'd0, hist_addr};
      default: begin
        if (offset >= OFFSET_QCOUNT) begin
          read_value = {19'd0, slot_wptr[queue_slot], 2'd0, slot_count[queue_slot]};
        end else if (floor_lane) begin
          read_value = {8'd0, floor_rd1[floor_slot]};
        end else begin
          read_value = {8'd0, floor_rd0[floor_slot]};
        end
      end
    endcase
  end

endmodule
