module dfs_report_merge (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [3:0]  evt_valid,
  input  logic [63:0] evt_data,
  output logic [3:0]  evt_ready,

  input  logic        det_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] det_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        det_ready,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  localparam int SLICES = 4;
  localparam int SOURCES = SLICES + 1;
  localparam int PAYLOAD = 59;
  localparam int ENTRY = PAYLOAD + 3;
  localparam int DEPTH = 4;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [ENTRY-1:0]   push_entry;
  logic               push;

  // event assembly
  // The open flags reset to 1, so that no source requests after reset, and
  // each ready is gated with the reset input, so that no port takes a beat
  // while the merge is in reset.
  logic [PAYLOAD-1:0] event_q [SLICES];
  logic [1:0]         beat_q [SLICES];
  logic [SLICES-1:0]  evt_open_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_assemble
    logic        accept;
    logic [15:0] beat;

    assign evt_ready[s] = evt_open_q[s] & core_rst_n;
    assign accept = evt_valid[s] & evt_ready[s];
    assign beat = evt_data[16*s +: 16];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        beat_q[s]     <= 2'd0;
        evt_open_q[s] <= 1'b1;
      end else if (accept) begin
        beat_q[s] <= beat_q[s] + 2'd1;
        if (beat_q[s] == 2'd3) begin
          evt_open_q[s] <= 1'b0;
        end
      end else if (grant[s]) begin
        evt_open_q[s] <= 1'b1;
      end
    end

    // bits 63:59 of an event are zero, so the last beat keeps only 11 bits
    always_ff @(posedge core_clk) begin
      if (accept) begin
        case (beat_q[s])
          2'd0:    event_q[s][15:0]  <= beat;
          2'd1:    event_q[s][31:16] <= beat;
          2'd2:    event_q[s][47:32] <= beat;
          default: event_q[s][58:48] <= beat[10:0];
        endcase
      end
    end

    assign request[s] = ~evt_open_q[s];
  end

  // detection hold
  logic [PAYLOAD-1:0] detection_q;
  logic               det_open_q;

  assign det_ready = det_open_q & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      det_open_q <= 1'b1;
    end else if (det_valid && det_ready) begin
      det_open_q <= 1'b0;
    end else if (grant[SLICES]) begin
      det_open_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (det_valid && det_ready) begin
      detection_q <= det_data[PAYLOAD-1:0];
    end
  end

  assign request[SLICES] = ~det_open_q;

  // The port check is armed once the first reset has ended, because the
  // start state is random.
`ifndef SYNTHESIS
  bit reset_seen;
  bit armed;

  initial begin
    reset_seen = 1'b0;
    armed      = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      armed <= 1'b1;
    if (armed && !core_rst_n)
      assert (!(|(evt_valid & evt_ready)) && !(det_valid && det_ready))
        else $error("report merge took a transfer while in reset");
  end
`endif

  // round robin
  logic [2:0]         last_q;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] first;
  logic [2:0]         grant_index;
  logic [2:0]         count_q;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      after_last[i] = 3'(i) > last_q;
    end
  end

  assign candidates = |(request & after_last) ? request & after_last : request;
  assign first = candidates & (~candidates + 1'b1);
  assign push = |request & (count_q != 3'(DEPTH));
  assign grant = push ? first : '0;

  always_comb begin
    grant_index = '0;
    push_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (first[s]) begin
        grant_index = 3'(s);
        push_entry = {3'(s), event_q[s]};
      end
    end
    if (first[SLICES]) begin
      grant_index = 3'(SLICES);
      push_entry = {3'(SLICES), detection_q};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_q <= 3'(SLICES);
    end else if (push) begin
      last_q <= grant_index;
    end
  end

  // report fifo
  logic [ENTRY-1:0] fifo_q [DEPTH];
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic             pop;
  logic             load_output;

  always_ff @(posedge core_clk) begin
    if (push) begin
      fifo_q[write_pointer_q] <= push_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(push);
      read_pointer_q  <= read_pointer_q + 2'(pop);
      count_q         <= count_q + 3'(push) - 3'(pop);
    end
  end

  // output register
  logic [ENTRY-1:0] head;

  assign head = fifo_q[read_pointer_q];
  assign load_output = ~rpt_valid | rpt_ready;
  assign pop = load_output & (count_q != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rpt_valid <= 1'b0;
    end else if (load_output) begin
      rpt_valid <= count_q != '0;
    end
  end

  // only the classifier (source 4) has bit 2 set
  always_ff @(posedge core_clk) begin
    if (pop) begin
      rpt_data <= {head[ENTRY-1], ~head[ENTRY-1], head};
    end
  end

endmodule
