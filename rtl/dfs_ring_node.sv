module dfs_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_out_valid,
  output logic        cfg_out_write,
  output logic [9:0]  cfg_out_addr,
  output logic [31:0] cfg_out_wdata,
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_rdata,
  input  logic        cfg_in_hit,
  output logic [2:0]  blank_mask
);

  localparam logic [2:0]  NODE_ID = 3'd2;
  localparam logic [31:0] BLOCK_ID = 32'h4446_5331;
  localparam int          INIT_CYCLES = 300;

  // core_rst_n reaches this logic four cycles after the core_rst_n pin
  // (two synchronizer and two distribution stages), so the count is shortened
  // by four to answer from the same cycle as the partitions.
  localparam int INIT_COUNT = INIT_CYCLES - 4;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_REQUEST,
    RING_RESPOND
  } ring_state_t;

  // ring side

  logic        in_valid_q;
  logic [47:0] in_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // core state as seen from the ring
  logic core_up;
  logic core_busy;
  logic core_done;
  logic busy_q;
  logic ack_q;

  // These flops follow the core side and are not cleared by the ring reset,
  // because after a ring reset the core may still be finishing an access.
  dfs_sync #(
    .WIDTH (3)
  ) u_core_state_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in ({core_rst_n, busy_q, ack_q}),
    .sync_out ({core_up, core_busy, core_done})
  );

  ring_state_t state_q;
  logic        for_node;
  logic        take;
  logic        reject;
  logic        send;
  logic        request_q;
  logic        request_write_q;
  logic [9:0]  request_addr_q;
  logic [31:0] request_wdata_q;
  logic        response_error_q;
  logic [31:0] response_rdata_q;
  logic        response_load;
  logic        response_abort;
  logic [31:0] response_data;
  logic        core_error_q;
  logic [31:0] core_rdata_q;

  assign for_node = in_valid_q & ~in_data_q[47] & (in_data_q[44:42] == NODE_ID);
  assign take = for_node & (state_q == RING_IDLE);
  assign reject = for_node & (state_q != RING_IDLE);
  assign send = (state_q == RING_RESPOND) & ~in_valid_q;
  assign response_abort = ~core_up & ((state_q == RING_WAIT) | (state_q == RING_REQUEST));
  assign response_load = core_up & core_done & (state_q == RING_REQUEST);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q   <= RING_IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        RING_IDLE: begin
          if (take) begin
            state_q <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (!core_up) begin
            state_q <= RING_RESPOND;
          end else if (!core_busy && !core_done) begin
            state_q   <= RING_REQUEST;
            request_q <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (!core_up || core_done) begin
            state_q   <= RING_RESPOND;
            request_q <= 1'b0;
          end
        end
        default: begin
          if (send) begin
            state_q <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // held from before the request rises until the next access is taken
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write_q <= in_data_q[46];
      request_addr_q  <= in_data_q[41:32];
      request_wdata_q <= in_data_q[31:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_abort) begin
      response_error_q <= 1'b1;
      response_rdata_q <= '0;
    end else if (response_load) begin
      response_error_q <= core_error_q;
      response_rdata_q <= core_rdata_q;
    end
  end

  assign response_data = request_write_q ? request_wdata_q : response_rdata_q;

  // packet output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (in_valid_q & ~take) | send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send) begin
      ring_out_data <= {1'b1, request_write_q, response_error_q, NODE_ID, request_addr_q, response_data};
    end else if (reject) begin
      ring_out_data <= {1'b1, in_data_q[46], 1'b1, in_data_q[44:0]};
    end else begin
      ring_out_data <= in_data_q;
    end
  end

  // core side

  logic request;

  dfs_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_q),
    .sync_out (request)
  );

  logic [8:0] init_count_q;
  logic       init_done_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_count_q <= '0;
      init_done_q  <= 1'b0;
    end else if (!init_done_q) begin
      init_count_q <= init_count_q + 9'd1;
      init_done_q  <= init_count_q == 9'(INIT_COUNT - 1);
    end
  end

  // access handshake
  logic       start;
  logic       issue_q;
  logic       chain_q;
  logic       local_access;
  logic       top_hit;
  logic [6:0] offset;

  assign start = ~busy_q & request;
  assign local_access = cfg_out_addr[9:7] == 3'd0;
  assign offset = cfg_out_addr[6:0];
  assign top_hit = offset < 7'd3;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_q        <= 1'b0;
      issue_q       <= 1'b0;
      chain_q       <= 1'b0;
      ack_q         <= 1'b0;
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= issue_q & init_done_q & ~local_access;
      if (start) begin
        busy_q  <= 1'b1;
        issue_q <= 1'b1;
      end
      if (issue_q) begin
        issue_q <= 1'b0;
        chain_q <= init_done_q & ~local_access;
        ack_q   <= ~init_done_q | local_access;
      end
      if (chain_q && cfg_in_valid) begin
        chain_q <= 1'b0;
        ack_q   <= 1'b1;
      end
      if (ack_q && !request) begin
        busy_q <= 1'b0;
        ack_q  <= 1'b0;
      end
    end
  end

  // taken from the ring side while its request is high and its data held
  always_ff @(posedge core_clk) begin
    if (start) begin
      cfg_out_write <= request_write_q;
      cfg_out_addr  <= request_addr_q;
      cfg_out_wdata <= request_wdata_q;
    end
  end

  // top registers
  logic        top_write;
  logic [31:0] scratch_q;
  logic [31:0] top_rdata;

  assign top_write = issue_q & init_done_q & local_access & cfg_out_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blank_mask <= 3'b111;
      scratch_q  <= '0;
    end else if (top_write) begin
      if (offset == 7'd1) begin
        blank_mask <= cfg_out_wdata[2:0];
      end
      if (offset == 7'd2) begin
        scratch_q <= cfg_out_wdata;
      end
    end
  end

  always_comb begin
    case (offset)
      7'd0:    top_rdata = BLOCK_ID;
      7'd1:    top_rdata = {29'd0, blank_mask};
      7'd2:    top_rdata = scratch_q;
      default: top_rdata = '0;
    endcase
  end

  // response, held while ack_q is high
  always_ff @(posedge core_clk) begin
    if (issue_q) begin
      core_error_q <= ~init_done_q | (local_access & ~top_hit);
      core_rdata_q <= (init_done_q & local_access) ? top_rdata : '0;
    end else if (chain_q && cfg_in_valid) begin
      core_error_q <= ~cfg_in_hit;
      core_rdata_q <= cfg_in_rdata;
    end
  end

endmodule
