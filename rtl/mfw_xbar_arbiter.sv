// ============================================================================
// mfw_xbar_arbiter.sv : one slice and class, round robin over ports
// ============================================================================

module mfw_xbar_arbiter
  import mfw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [NUM_PORTS-1:0]                request,
  input  logic [NUM_PORTS-1:0][HDR_W-1:0]     request_hdr,
  output logic [NUM_PORTS-1:0]                grant,

  input  logic                                slice_credit,
  output logic                                slice_valid,
  output logic [HDR_W-1:0]                    slice_hdr,
  output logic [PORT_INDEX_W-1:0]             slice_port
);

  logic                     credit_pulse_q;
  logic [XBAR_CREDIT_W-1:0] credit_count_q;
  logic [XBAR_CREDIT_W-1:0] credit_count_next;
  logic                     has_credit_q;
  logic [NUM_PORTS-1:0]     after_q;
  logic [NUM_PORTS-1:0]     eligible;
  logic [NUM_PORTS-1:0]     eligible_after;
  logic [NUM_PORTS-1:0]     pick_after;
  logic [NUM_PORTS-1:0]     pick_any;
  logic                     granted;
  logic [PORT_INDEX_W-1:0]  grant_index;
  logic [HDR_W-1:0]         grant_hdr;

  logic                     valid_q;
  logic [HDR_W-1:0]         hdr_q;
  logic [PORT_INDEX_W-1:0]  port_q;

  // ---------------------------------------------------------------------------
  // Round robin with credit check
  // ---------------------------------------------------------------------------

  // The port after the last grant wins; after_q marks the ports above it
  assign eligible       = request & {NUM_PORTS{has_credit_q}};
  assign eligible_after = eligible & after_q;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick_after[p] = eligible_after[p];
      pick_any[p]   = eligible[p];
      for (int q = 0; q < p; q++) begin
        pick_after[p] = pick_after[p] & ~eligible_after[q];
        pick_any[p]   = pick_any[p] & ~eligible[q];
      end
    end
  end

  assign grant   = (eligible_after != '0) ? pick_after : pick_any;
  assign granted = (eligible != '0);

  always_comb begin
    grant_index = '0;
    grant_hdr   = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_index = grant_index | (PORT_INDEX_W'(p) & {PORT_INDEX_W{grant[p]}});
      grant_hdr   = grant_hdr | (request_hdr[p] & {HDR_W{grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_q <= '0;
    end else if (granted) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        after_q[p] <= (grant & ((NUM_PORTS'(1) << p) - 1'b1)) != '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slice queue credits
  // ---------------------------------------------------------------------------

  // The pulse register has no reset, so a credit in the first cycle after
  // reset is counted
  always_ff @(posedge clk) begin
    credit_pulse_q <= slice_credit;
  end

  assign credit_count_next = credit_count_q
                           + XBAR_CREDIT_W'(credit_pulse_q)
                           - XBAR_CREDIT_W'(granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= XBAR_CREDIT_W'(QUEUE_DEPTH);
      has_credit_q   <= 1'b1;
    end else begin
      credit_count_q <= credit_count_next;
      has_credit_q   <= (credit_count_next != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register (edge 3)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      hdr_q  <= grant_hdr;
      port_q <= grant_index;
    end
  end

  assign slice_valid = valid_q;
  assign slice_hdr   = hdr_q;
  assign slice_port  = port_q;

endmodule
