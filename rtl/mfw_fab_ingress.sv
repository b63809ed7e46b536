// ============================================================================
// mfw_fab_ingress.sv : fabric channel ingress FIFO and steering register
// ============================================================================

module mfw_fab_ingress
  import mfw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slices_ready,
  input  logic [1:0]            cfg_gran,
  input  logic                  cfg_fold,

  input  logic                  fab_valid,
  input  logic [HDR_W-1:0]      fab_hdr,
  output logic                  fab_credit,

  input  logic                  steer_pop,
  output logic                  steer_valid,
  output logic [NUM_SLICES-1:0] steer_target,
  output logic [HDR_W-1:0]      steer_hdr,
  output logic                  empty
);

  localparam int PTR_W   = INGRESS_PTR_W;
  localparam int COUNT_W = INGRESS_COUNT_W;

  logic                     ingress_valid_q;
  logic [HDR_W-1:0]         ingress_hdr_q;
  logic [SLICE_INDEX_W-1:0] ingress_slice;

  logic [HDR_W-1:0]         fifo_hdr_q   [INGRESS_DEPTH];
  logic [SLICE_INDEX_W-1:0] fifo_slice_q [INGRESS_DEPTH];
  logic [PTR_W-1:0]         head_q;
  logic [PTR_W-1:0]         tail_q;
  logic [COUNT_W-1:0]       count_q;
  logic                     fifo_empty;

  logic                     steer_valid_q;
  logic [NUM_SLICES-1:0]    steer_target_q;
  logic [HDR_W-1:0]         steer_hdr_q;
  logic                     steer_free;
  logic                     take_fifo;
  logic                     take_bypass;
  logic                     push;
  logic                     steer_load;
  logic [HDR_W-1:0]         source_hdr;
  logic [SLICE_INDEX_W-1:0] source_slice;

  logic                     credits_started_q;
  logic                     credits_start;
  logic [COUNT_W-1:0]       credits_owed_q;
  logic                     credit_send;
  logic                     credit_q;

  // ---------------------------------------------------------------------------
  // Ingress register (edge 1)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
    end else begin
      ingress_valid_q <= fab_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fab_valid) begin
      ingress_hdr_q <= fab_hdr;
    end
  end

  // Address map, stored with the header; the map is only rewritten idle
  mfw_addr_map u_addr_map (
    .line_address (ingress_hdr_q[HDR_ADDR_HI:HDR_ADDR_LO]),
    .gran         (cfg_gran),
    .fold         (cfg_fold),
    .slice        (ingress_slice)
  );

  // ---------------------------------------------------------------------------
  // FIFO control
  // ---------------------------------------------------------------------------

  assign fifo_empty  = (count_q == '0);
  assign steer_free  = ~steer_valid_q | steer_pop;
  assign take_fifo   = steer_free & ~fifo_empty;
  assign take_bypass = steer_free & fifo_empty & ingress_valid_q;
  assign push        = ingress_valid_q & ~take_bypass;
  assign steer_load  = take_fifo | take_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (take_fifo) begin
        head_q <= head_q + 1'b1;
      end
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(take_fifo);
    end
  end

  // FIFO entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      if (push && tail_q == PTR_W'(i)) begin
        fifo_hdr_q[i]   <= ingress_hdr_q;
        fifo_slice_q[i] <= ingress_slice;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steering register (edge 2)
  // ---------------------------------------------------------------------------

  // Bypass the FIFO when it is empty
  assign source_hdr   = fifo_empty ? ingress_hdr_q : fifo_hdr_q[head_q];
  assign source_slice = fifo_empty ? ingress_slice : fifo_slice_q[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid_q <= 1'b0;
    end else if (steer_free) begin
      steer_valid_q <= ~fifo_empty | ingress_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (steer_load) begin
      steer_hdr_q    <= source_hdr;
      steer_target_q <= NUM_SLICES'(1) << source_slice;
    end
  end

  assign steer_valid  = steer_valid_q;
  assign steer_target = steer_target_q;
  assign steer_hdr    = steer_hdr_q;
  assign empty        = ~ingress_valid_q & fifo_empty & ~steer_valid_q;

  // ---------------------------------------------------------------------------
  // Fabric credits
  // ---------------------------------------------------------------------------

  // A full FIFO's worth once every slice is ready, then one per header that
  // leaves for the steering register
  assign credits_start = slices_ready & ~credits_started_q;
  assign credit_send   = (credits_owed_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_started_q <= 1'b0;
      credits_owed_q    <= '0;
      credit_q          <= 1'b0;
    end else begin
      credits_started_q <= credits_started_q | slices_ready;
      credits_owed_q    <= credits_owed_q
                         + (credits_start ? COUNT_W'(INGRESS_DEPTH) : '0)
                         + COUNT_W'(steer_load)
                         - COUNT_W'(credit_send);
      credit_q          <= credit_send;
    end
  end

  assign fab_credit = credit_q;

endmodule
