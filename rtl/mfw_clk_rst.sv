// ============================================================================
// mfw_clk_rst.sv : AXI clock divider, reset registers and staging
// ============================================================================

module mfw_clk_rst
  import mfw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     axi_aresetn,
  input  logic                     test_mode,

  output logic                     axi_clk,
  output logic                     clk_div_phase,
  output logic                     axi_step,
  output logic                     axi_rst_n,
  output logic                     axi_outputs_on,

  output logic [NUM_SLICES-1:0]    slice_rst_n,
  output logic [2*NUM_PORTS-1:0]   ingress_rst_n,
  output logic                     xbar_rst_n,
  output logic                     merge_rst_n,
  output logic                     log_rst_n,
  output logic                     control_rst_n
);

  logic                   core_pin_q;
  logic                   axi_pin_sync_q;
  logic                   axi_pin_q;
  logic                   stop_q;
  logic                   stop_next;
  logic                   divider_q;
  logic                   divider_next;
  logic                   phase_q;
  logic                   step_q;
  logic                   first_edge_done_q;
  logic                   axi_reset_q;
  logic                   outputs_on_q;
  logic                   outputs_on_next;
  logic                   test_mode_n;
  logic [NUM_SLICES-1:0]  slice_rst_n_q;
  logic [2*NUM_PORTS-1:0] ingress_rst_n_q;
  logic                   xbar_rst_n_q;
  logic                   merge_rst_n_q;
  logic                   log_rst_n_q;
  logic                   control_rst_n_q;

  // ---------------------------------------------------------------------------
  // Reset pin samples
  // ---------------------------------------------------------------------------

  // axi_aresetn comes up to 600 ps after an axi_clk edge, and one clk
  // register left it no window for setup and hold once the derates of both
  // clock paths were counted. It passes two registers instead.
  always_ff @(posedge clk) begin
    core_pin_q     <= rst_n;
    axi_pin_sync_q <= axi_aresetn;
    axi_pin_q      <= axi_pin_sync_q;
  end

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------

  // Stopped only while both resets are asserted
  assign stop_next    = ~core_pin_q & ~axi_pin_q;
  assign divider_next = ~stop_q & ~divider_q;

  always_ff @(posedge clk) begin
    stop_q    <= stop_next;
    divider_q <= divider_next;
  end

  // Phase: the clk cycle that ends with a rising edge of axi_clk
  always_ff @(posedge clk) begin
    phase_q <= ~divider_next & ~stop_next;
  end

  // Step: the clk cycle that ends with a falling edge of axi_clk, or any
  // cycle while the divider is stopped. Core registers read by the AXI
  // domain load only at the end of a step, away from the rising edge.
  always_ff @(posedge clk) begin
    step_q <= divider_next | stop_next;
  end

  assign clk_div_phase = phase_q;
  assign axi_step      = step_q;

  // Test-mode clock select
  assign test_mode_n = ~test_mode;

  mfw_clock_mux u_axi_clock_mux (
    .clk_functional (divider_q),
    .clk_test       (clk),
    .test_mode      (test_mode),
    .test_mode_n    (test_mode_n),
    .clk_out        (axi_clk)
  );

  // ---------------------------------------------------------------------------
  // AXI internal reset
  // ---------------------------------------------------------------------------

  // Held over the first two rising edges after the divider starts. The
  // register changes at falling edges only, so the AXI flops see it one
  // whole axi_clk cycle ahead of the edge that applies it.
  always_ff @(posedge clk) begin
    if (stop_q) begin
      first_edge_done_q <= 1'b0;
      axi_reset_q       <= 1'b1;
    end else if (step_q) begin
      first_edge_done_q <= 1'b1;
      axi_reset_q       <= ~first_edge_done_q | ~axi_pin_q;
    end
  end

  assign axi_rst_n = ~axi_reset_q;

  // Output force: cleared when the divider stops, and otherwise changed only
  // at a rising edge of axi_clk, so that its paths to the AXI outputs may take
  // two clk cycles
  always_comb begin
    outputs_on_next = outputs_on_q;
    if (stop_q) begin
      outputs_on_next = 1'b0;
    end else if (phase_q) begin
      outputs_on_next = ~axi_reset_q & axi_pin_q;
    end
  end

  always_ff @(posedge clk) begin
    outputs_on_q <= outputs_on_next;
  end

  // The constraints' two-cycle path from outputs_on_q rests on this. The
  // divider's registers have no reset and stay unknown until the reset pins
  // have been sampled, so only a change seen with known terms fails it.
  always_ff @(posedge clk) begin
    assert (!(outputs_on_next !== outputs_on_q && phase_q === 1'b0 && stop_q === 1'b0));
  end

  assign axi_outputs_on = outputs_on_q;

  // ---------------------------------------------------------------------------
  // Core reset registers
  // ---------------------------------------------------------------------------

  // One register per slice and per unit, each fed straight from the pin so
  // that every counter leaves reset in the same cycle
  always_ff @(posedge clk) begin
    slice_rst_n_q   <= {NUM_SLICES{rst_n}};
    ingress_rst_n_q <= {2*NUM_PORTS{rst_n}};
    xbar_rst_n_q    <= rst_n;
    merge_rst_n_q   <= rst_n;
    log_rst_n_q     <= rst_n;
    control_rst_n_q <= rst_n;
  end

  assign slice_rst_n   = slice_rst_n_q;
  assign ingress_rst_n = ingress_rst_n_q;
  assign xbar_rst_n    = xbar_rst_n_q;
  assign merge_rst_n   = merge_rst_n_q;
  assign log_rst_n     = log_rst_n_q;
  assign control_rst_n = control_rst_n_q;

endmodule
