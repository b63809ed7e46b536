// ============================================================================
// mfw_rsp_merge.sv : poison landing buffers and response port arbiters
// ============================================================================

module mfw_rsp_merge
  import mfw_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  input  logic [1:0][NUM_SLICES-1:0]                      psn_valid,
  input  logic [1:0][NUM_SLICES-1:0][PSN_W-1:0]           psn_rec,
  output logic [1:0][NUM_SLICES-1:0]                      psn_credit,

  input  logic [NUM_PORTS-1:0]                            rsp_credit,
  output logic [NUM_PORTS-1:0]                            rsp_valid,
  output logic [NUM_PORTS-1:0][RSP_W-1:0]                 rsp_hdr,
  output logic [NUM_PORTS-1:0][PART_W-1:0]                rsp_partition,
  output logic [NUM_PORTS-1:0][SLICE_INDEX_W-1:0]         rsp_slice
);

  // Class 0 holds request completions, class 1 writeback completions
  localparam int BUFFERS = 2 * NUM_SLICES;

  logic [PSN_W-1:0]           entry_q     [BUFFERS][LANDING_DEPTH];
  logic [LANDING_PTR_W-1:0]   head_q      [BUFFERS];
  logic [LANDING_PTR_W-1:0]   tail_q      [BUFFERS];
  logic [LANDING_COUNT_W-1:0] count_q     [BUFFERS];
  logic [BUFFERS-1:0]         write;
  logic [BUFFERS-1:0]         pop;
  logic [PSN_W-1:0]           head_rec    [BUFFERS];
  logic [NUM_PORTS-1:0]       head_port_q [BUFFERS];
  logic [PSN_W-1:0]           incoming    [BUFFERS];

  logic [NUM_PORTS-1:0][BUFFERS-1:0]   grant;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] request_req;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] request_wb;
  logic [NUM_PORTS-1:0]                 granted;
  logic [NUM_PORTS-1:0]                 grant_wb;
  logic [NUM_PORTS-1:0]                 wb_last_q;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] eligible;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] eligible_after;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] pick_after;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] pick_any;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] grant_slice;
  logic [SLICE_INDEX_W-1:0]             grant_index [NUM_PORTS];
  logic [PSN_W-1:0]                     grant_rec   [NUM_PORTS];
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] after_req_q;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] after_wb_q;

  logic [NUM_PORTS-1:0]                 credit_pulse_q;
  logic [RSP_CREDIT_W-1:0]              credit_count_q [NUM_PORTS];
  logic [RSP_CREDIT_W-1:0]              credit_count_next [NUM_PORTS];
  logic [NUM_PORTS-1:0]                 has_credit_q;

  logic [NUM_PORTS-1:0]                 rsp_valid_q;
  logic [RSP_W-1:0]                     rsp_hdr_q       [NUM_PORTS];
  logic [PART_W-1:0]                    rsp_partition_q [NUM_PORTS];
  logic [SLICE_INDEX_W-1:0]             rsp_slice_q     [NUM_PORTS];
  logic [BUFFERS-1:0]                   psn_credit_q;

  // ---------------------------------------------------------------------------
  // Landing buffers
  // ---------------------------------------------------------------------------

  // Entries are the input registers for the slice's poison records; buffer
  // b serves class b / 8 of slice b % 8
  assign write = psn_valid;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[b]  <= '0;
        tail_q[b]  <= '0;
        count_q[b] <= '0;
      end else begin
        if (pop[b]) begin
          head_q[b] <= head_q[b] + 1'b1;
        end
        if (write[b]) begin
          tail_q[b] <= tail_q[b] + 1'b1;
        end
        count_q[b] <= count_q[b] + LANDING_COUNT_W'(write[b]) - LANDING_COUNT_W'(pop[b]);
      end
    end

    assign incoming[b] = psn_rec[b / NUM_SLICES][b % NUM_SLICES];

    always_ff @(posedge clk) begin
      for (int i = 0; i < LANDING_DEPTH; i++) begin
        if (write[b] && tail_q[b] == LANDING_PTR_W'(i)) begin
          entry_q[b][i] <= incoming[b];
        end
      end
    end

    assign head_rec[b] = entry_q[b][head_q[b]];

    // Port of the next head entry, one-hot and zero when empty, kept in its
    // own register to keep the entry select out of the arbitration path
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_port_q[b] <= '0;
      end else if (count_q[b] == LANDING_COUNT_W'(pop[b])) begin
        head_port_q[b] <= write[b] ? NUM_PORTS'(1) << incoming[b][PSN_PORT_HI:PSN_PORT_LO] : '0;
      end else begin
        head_port_q[b] <= NUM_PORTS'(1) << entry_q[b][LANDING_PTR_W'(head_q[b] + LANDING_PTR_W'(pop[b]))][PSN_PORT_HI:PSN_PORT_LO];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response port arbiters
  // ---------------------------------------------------------------------------

  // The two classes take turns while both have a head for the port, because
  // a head left waiting also blocks the other ports' records behind it in its
  // landing buffer. Round robin over slices within a class, where after_*_q
  // marks the slices above the last grant of the class.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
      assign request_req[p][s] = head_port_q[s][p];
      assign request_wb[p][s]  = head_port_q[NUM_SLICES + s][p];
    end

    assign grant_wb[p]       = (request_wb[p] != '0) && (request_req[p] == '0 || !wb_last_q[p]);
    assign eligible[p]       = (grant_wb[p] ? request_wb[p] : request_req[p]) & {NUM_SLICES{has_credit_q[p]}};
    assign eligible_after[p] = eligible[p] & (grant_wb[p] ? after_wb_q[p] : after_req_q[p]);

    always_comb begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        pick_after[p][s] = eligible_after[p][s];
        pick_any[p][s]   = eligible[p][s];
        for (int q = 0; q < s; q++) begin
          pick_after[p][s] = pick_after[p][s] & ~eligible_after[p][q];
          pick_any[p][s]   = pick_any[p][s] & ~eligible[p][q];
        end
      end
    end

    assign grant_slice[p] = (eligible_after[p] != '0) ? pick_after[p] : pick_any[p];
    assign granted[p]     = (eligible[p] != '0);
    assign grant[p]       = grant_wb[p] ? {grant_slice[p], NUM_SLICES'(0)} : {NUM_SLICES'(0), grant_slice[p]};

    always_comb begin
      grant_index[p] = '0;
      grant_rec[p]   = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        grant_index[p] = grant_index[p] | (SLICE_INDEX_W'(s) & {SLICE_INDEX_W{grant_slice[p][s]}});
      end
      for (int b = 0; b < BUFFERS; b++) begin
        grant_rec[p] = grant_rec[p] | (head_rec[b] & {PSN_W{grant[p][b]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_last_q[p] <= 1'b0;
      end else if (granted[p]) begin
        wb_last_q[p] <= grant_wb[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_req_q[p] <= '0;
        after_wb_q[p]  <= '0;
      end else if (granted[p]) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (grant_wb[p]) begin
            after_wb_q[p][s] <= (grant_slice[p] & ((NUM_SLICES'(1) << s) - 1'b1)) != '0;
          end else begin
            after_req_q[p][s] <= (grant_slice[p] & ((NUM_SLICES'(1) << s) - 1'b1)) != '0;
          end
        end
      end
    end

    // Response credits, counted from the first cycle after reset
    always_ff @(posedge clk) begin
      credit_pulse_q[p] <= rsp_credit[p];
    end

    assign credit_count_next[p] = credit_count_q[p]
                                + RSP_CREDIT_W'(credit_pulse_q[p])
                                - RSP_CREDIT_W'(granted[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count_q[p] <= '0;
        has_credit_q[p]   <= 1'b0;
      end else begin
        credit_count_q[p] <= credit_count_next[p];
        has_credit_q[p]   <= (credit_count_next[p] != '0);
      end
    end

    // Output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid_q[p] <= 1'b0;
      end else begin
        rsp_valid_q[p] <= granted[p];
      end
    end

    always_ff @(posedge clk) begin
      if (granted[p]) begin
        rsp_hdr_q[p]       <= grant_rec[p][RSP_W-1:0];
        rsp_partition_q[p] <= grant_rec[p][PSN_PART_HI:PSN_PART_LO];
        rsp_slice_q[p]     <= grant_index[p];
      end
    end

    assign rsp_valid[p]     = rsp_valid_q[p];
    assign rsp_hdr[p]       = rsp_hdr_q[p];
    assign rsp_partition[p] = rsp_partition_q[p];
    assign rsp_slice[p]     = rsp_slice_q[p];
  end

  // ---------------------------------------------------------------------------
  // Pops and landing credits
  // ---------------------------------------------------------------------------

  // A head names one port, so at most one arbiter takes it
  always_comb begin
    pop = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pop = pop | grant[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psn_credit_q <= '0;
    end else begin
      psn_credit_q <= pop;
    end
  end

  assign psn_credit = psn_credit_q;

endmodule
