// ============================================================================
// mfw_psn_queue.sv : poison record queue with reservations
// ============================================================================

module mfw_psn_queue
  import mfw_pkg::*;
(
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             reset_n,
  input  logic             early_reset_n,

  // Reservations
  input  logic             reserve,
  input  logic             release_entry,
  output logic             reservation_free,

  // Write side, from the decision
  input  logic             write,
  input  logic [PSN_W-1:0] write_record,

  // Read side, toward the response merge
  input  logic             landing_credit,
  output logic             psn_valid,
  output logic [PSN_W-1:0] psn_rec
);

  localparam int DEPTH = PSN_DEPTH;

  logic [PSN_W-1:0]       entry [DEPTH];
  logic [PSN_INDEX_W:0]   write_pointer;
  logic [PSN_INDEX_W:0]   read_pointer;
  logic [PSN_INDEX_W:0]   held;
  logic [1:0]             credit_stage;
  logic [2:0]             landing;
  logic [PSN_INDEX_W:0]   reservations;
  logic [PSN_INDEX_W:0]   reservation_sum;
  logic                   occupied;
  logic                   send;

  // ------------------------------------------------------------------------
  // Write side (gated)
  // ------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    always_ff @(posedge gated_clk) begin
      if (write && write_pointer[PSN_INDEX_W-1:0] == PSN_INDEX_W'(k)) begin
        entry[k] <= write_record;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read side (ungated)
  // ------------------------------------------------------------------------

  // Landing credit pulses take two stages without reset, as the home-agent
  // credits do, so that a pulse in the first cycle after reset counts.
  always_ff @(posedge clk) begin
    credit_stage <= {credit_stage[0], landing_credit};
  end

  assign held     = write_pointer - read_pointer;
  assign occupied = held != '0;
  assign send     = occupied & (landing != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      landing      <= 3'(LANDING_DEPTH);
    end else begin
      read_pointer <= read_pointer + PSN_INDEX_W'(send);
      landing      <= landing + 3'(credit_stage[1]) - 3'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!early_reset_n) begin
      psn_valid <= 1'b0;
    end else begin
      psn_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      psn_rec <= entry[read_pointer[PSN_INDEX_W-1:0]];
    end
  end

  // Reservations
  // A grant takes one; a permitted header gives it back, and a denied one
  // keeps it until its record has left.
  assign reservation_sum = reservations + (PSN_INDEX_W + 1)'(release_entry) + (PSN_INDEX_W + 1)'(send);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reservations <= (PSN_INDEX_W + 1)'(DEPTH);
    end else begin
      reservations <= reserve ? reservation_sum - 1'b1 : reservation_sum;
    end
  end

  assign reservation_free = reservations != '0;

  // Invariants, checked once a reset has been held
  // The count starts at zero in simulation and needs three reset edges in a
  // row, so that a random start state, whose reset register may itself
  // start low for one edge, is never judged before the reset has reached
  // the gated registers. It feeds only the assertions.
  logic [1:0] reset_edges = '0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= reset_n ? 2'd0 : reset_edges + 2'd1;
    end
  end

  assign reset_seen = reset_edges == 2'd3;

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (landing <= 3'(LANDING_DEPTH));
      assert (reservations <= (PSN_INDEX_W + 1)'(DEPTH));
      assert (!(reserve && !reservation_free));
      assert (!(write && held == (PSN_INDEX_W + 1)'(DEPTH)));
    end
  end

endmodule
