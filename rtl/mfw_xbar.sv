// ============================================================================
// mfw_xbar.sv : steering crossbar from fabric ports to slices
// ============================================================================

module mfw_xbar
  import mfw_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,

  input  logic [1:0][NUM_PORTS-1:0]                            steer_valid,
  input  logic [1:0][NUM_PORTS-1:0][NUM_SLICES-1:0]            steer_target,
  input  logic [1:0][NUM_PORTS-1:0][HDR_W-1:0]                 steer_hdr,
  output logic [1:0][NUM_PORTS-1:0]                            steer_pop,

  input  logic [1:0][NUM_SLICES-1:0]                           slice_credit,
  output logic [1:0][NUM_SLICES-1:0]                           slice_valid,
  output logic [1:0][NUM_SLICES-1:0][HDR_W-1:0]                slice_hdr,
  output logic [1:0][NUM_SLICES-1:0][PORT_INDEX_W-1:0]         slice_port,
  output logic                                                 empty
);

  // Class 0 is the request channel, class 1 the writeback channel
  logic [1:0][NUM_SLICES-1:0][NUM_PORTS-1:0] request;
  logic [1:0][NUM_SLICES-1:0][NUM_PORTS-1:0] grant;

  // ---------------------------------------------------------------------------
  // Arbiters, one per slice and class
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_class
    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
      for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
        assign request[c][s][p] = steer_valid[c][p] & steer_target[c][p][s];
      end

      mfw_xbar_arbiter u_arbiter (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (request[c][s]),
        .request_hdr  (steer_hdr[c]),
        .grant        (grant[c][s]),
        .slice_credit (slice_credit[c][s]),
        .slice_valid  (slice_valid[c][s]),
        .slice_hdr    (slice_hdr[c][s]),
        .slice_port   (slice_port[c][s])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Steering register pops
  // ---------------------------------------------------------------------------

  // A steering register targets one slice, so at most one grant is set
  always_comb begin
    steer_pop = '0;
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        steer_pop[c] = steer_pop[c] | grant[c][s];
      end
    end
  end

  assign empty = ~|slice_valid;

endmodule
